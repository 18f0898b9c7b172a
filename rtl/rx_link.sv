// Receive side of one link: word capture, CRC and sequence checks, and the link init state machine.
module rx_link
  import router_pkg::*;
(
  input  logic               clk,                // rx_clk
  input  logic               rst_n,              // link reset, rx side
  input  logic               hold,               // link reset pending: every word is ignored
  input  logic               count_rst_n,        // core reset, rx side
  input  logic               scan_en,

  // PHY
  input  logic [WORD_W-1:0]  phy_rx_word,

  // RX FIFO
  output logic               fifo_write,
  output logic [FLIT_W-1:0]  fifo_data,
  input  logic               fifo_room,

  // LINK STATE
  input  logic [7:0]         epoch,              // own epoch, steady while out of reset
  output logic               init_request,       // a new partner epoch in RUN, or a word after a zero word
  output logic [1:0]         phase,
  output logic [7:0]         partner_epoch,
  output logic [5:0]         expect_seq,
  output logic [5:0]         ack_seq,            // last ack taken in RUN
  output logic [3:0]         ack_count,          // counts acks taken, so that each is judged once
  output logic [1:0]         load_count,         // steps 3 taken since reset
  output logic [31:0]        partner_snapshot,

  // CREDITS AND COUNTERS
  output logic [NUM_VCS-1:0] credit_event,
  output logic [15:0]        crc_errors_gray,
  output logic [15:0]        seq_errors_gray,
  output logic [15:0]        fifo_drops_gray
);

  localparam logic [1:0] PHASE_INIT = 2'd0;
  localparam logic [1:0] PHASE_DONE = 2'd1;
  localparam logic [1:0] PHASE_DONE_ACK = 2'd2;
  localparam logic [1:0] PHASE_RUN = 2'd3;

  logic [WORD_W-1:0] word_q;
  logic              payload_clk;
  logic [15:0]       crc;
  logic [15:0]       crc_q;
  logic [31:0]       control_q;           // word bits 159:128
  logic [47:0]       low_q;               // flit bits 47:0, init data of idle words
  logic              zero_q;              // the whole word was zero
  logic [79:0]       high_q;              // flit bits 127:48, loaded for flit words only
  logic [7:0]        epoch_q;
  logic              word_good;
  logic              good;
  logic              crc_error;
  logic              zero_word;
  logic              flit_valid;
  logic              credit_valid;
  logic [1:0]        credit_vc;
  logic [5:0]        seq;
  logic [5:0]        ack;
  logic              sequenced;
  logic              is_init;
  logic              is_done;
  logic              is_done_ack;
  logic              is_idle;
  logic [7:0]        word_epoch;
  logic              answers;
  logic              same_partner;
  logic              new_partner;
  logic              new_partner_init;
  logic              enter_run;
  logic              in_run;
  logic              in_order;
  logic              accept;
  logic              load;
  logic              snapshot_clk;
  logic [1:0]        phase_q;
  logic [7:0]        partner_epoch_q;
  logic              recorded_q;          // partner_epoch_q is on record
  logic              reset_due_q;         // a zero word came after a load
  logic [5:0]        expect_q;
  logic [5:0]        ack_q;
  logic [3:0]        ack_count_q;
  logic [1:0]        load_count_q;
  logic [31:0]       snapshot_q;
  logic              init_request_q;
  logic [NUM_VCS-1:0] credit_q;
  logic              crc_error_q;
  logic              seq_error_q;
  logic              fifo_drop_q;
  logic [15:0]       crc_errors_q;
  logic [15:0]       seq_errors_q;
  logic [15:0]       fifo_drops_q;
  logic [15:0]       crc_gray_q;
  logic [15:0]       seq_gray_q;
  logic [15:0]       fifo_gray_q;

  // CAPTURE AT THE PINS
  always_ff @(posedge clk)
    word_q <= phy_rx_word;

  // CRC STAGE
  word_crc u_crc (
    .data (word_q[W_CRC_LO-1:0]),
    .crc  (crc)
  );

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (word_q[W_FLIT_VALID]),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge clk) begin
    crc_q <= crc;
    control_q <= word_q[WORD_W-1:FLIT_W];
    low_q <= word_q[47:0];
    zero_q <= ~|word_q;
  end

  always_ff @(posedge payload_clk)
    high_q <= word_q[FLIT_W-1:48];

  // OWN EPOCH
  // The epoch changes only while this side is in reset, so it is taken then and held.
  always_ff @(posedge clk)
    if (!rst_n)
      epoch_q <= epoch;

  // WORD FIELDS
  assign word_good = crc_q == control_q[31:16] && !hold;
  assign good = word_good && !reset_due_q;
  assign crc_error = crc_q != control_q[31:16] && !hold;
  assign zero_word = zero_q && !hold;
  assign flit_valid = control_q[W_FLIT_VALID - FLIT_W];
  assign credit_valid = control_q[W_CREDIT_VALID - FLIT_W];
  assign credit_vc = control_q[W_CREDIT_VC_LO - FLIT_W +: 2];
  assign seq = control_q[W_SEQ_LO - FLIT_W +: 6];
  assign ack = control_q[W_ACK_LO - FLIT_W +: 6];
  assign sequenced = flit_valid || credit_valid;
  assign is_init = !sequenced && seq == CTRL_INIT;
  assign is_done = !sequenced && seq == CTRL_DONE;
  assign is_done_ack = !sequenced && seq == CTRL_DONE_ACK;
  assign is_idle = !sequenced && !is_init && !is_done && !is_done_ack;
  assign word_epoch = low_q[39:32];
  assign answers = (is_done || is_done_ack) && low_q[47:40] == epoch_q;
  assign same_partner = recorded_q && word_epoch == partner_epoch_q;
  assign new_partner = is_init && !same_partner;

  // During init any init word with a new partner epoch sends the end back to DONE. Taking
  // only an INIT deadlocked in the model: a partner reset twice can answer with DONE before
  // its new INIT arrives.
  assign new_partner_init = (is_init || is_done || is_done_ack) && !same_partner;

  // LINK INIT
  // A zero word comes from a partner in reset. It clears the record, so that the partner's
  // next INIT is taken even when its epoch, which has no reset value, repeats the recorded
  // one. After a load the partner's next good word resets this side as well, because a
  // partner that kept its epoch can have loaded our old answers, and only our new epoch
  // makes it drop them. Until the reset round holds the side, no word is taken. The zero
  // word fails the CRC, so it never records an epoch itself.
  //
  // A DONE_ACK is never taken in INIT. It would answer a snapshot that we have not sent
  // since our reset, so it is left over from before it.
  //
  // A DONE_ACK that answers us, an IDLE or a sequenced word completes step 4, and a
  // sequenced word that does so is handled as in RUN.
  assign enter_run = phase_q == PHASE_DONE_ACK
                     && (sequenced || is_idle || (is_done_ack && answers && same_partner));
  assign in_run = phase_q == PHASE_RUN || enter_run;

  always_comb begin
    load = 1'b0;
    if (good)
      case (phase_q)
        PHASE_INIT: load = is_done && answers;
        PHASE_DONE: load = answers && same_partner;
        default: load = 1'b0;
      endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_INIT;
      partner_epoch_q <= '0;
      recorded_q <= 1'b0;
      reset_due_q <= 1'b0;
      load_count_q <= '0;
      init_request_q <= 1'b0;
    end
    else begin
      init_request_q <= good && phase_q == PHASE_RUN && new_partner || word_good && reset_due_q;
      if (load)
        load_count_q <= load_count_q + 1'b1;
      if (zero_word)
        recorded_q <= 1'b0;
      if (zero_word && (phase_q == PHASE_RUN || phase_q == PHASE_DONE_ACK))
        reset_due_q <= 1'b1;
      if (good)
        case (phase_q)
          PHASE_INIT: begin
            if (is_init || load) begin
              partner_epoch_q <= word_epoch;
              recorded_q <= 1'b1;
            end
            if (load)
              phase_q <= PHASE_DONE_ACK;
            else if (is_init)
              phase_q <= PHASE_DONE;
          end
          PHASE_DONE: begin
            if (new_partner_init) begin
              partner_epoch_q <= word_epoch;
              recorded_q <= 1'b1;
            end
            else if (load)
              phase_q <= PHASE_DONE_ACK;
          end
          PHASE_DONE_ACK: begin
            if (new_partner_init) begin
              partner_epoch_q <= word_epoch;
              recorded_q <= 1'b1;
              phase_q <= PHASE_DONE;
            end
            else if (enter_run)
              phase_q <= PHASE_RUN;
          end
          default: ;
        endcase
    end
  end

  // The partner snapshot is held from its load until the next one, which only a new
  // partner epoch can bring.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk)
    snapshot_q <= low_q[31:0];

  // SEQUENCE AND ROOM
  assign in_order = seq == expect_q;
  assign accept = good && sequenced && in_run && in_order && (!flit_valid || fifo_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_q <= '0;
      ack_q <= '0;
      ack_count_q <= '0;
      credit_q <= '0;
      crc_error_q <= 1'b0;
      seq_error_q <= 1'b0;
      fifo_drop_q <= 1'b0;
    end
    else begin
      if (accept)
        expect_q <= expect_q + 1'b1;
      if (good && in_run && !is_init) begin
        ack_q <= ack;
        ack_count_q <= ack_count_q + 1'b1;
      end
      for (int v = 0; v < NUM_VCS; v++)
        credit_q[v] <= accept && credit_valid && credit_vc == 2'(v);
      crc_error_q <= crc_error;
      seq_error_q <= good && sequenced && in_run && !in_order;
      fifo_drop_q <= good && sequenced && in_run && in_order && flit_valid && !fifo_room;
    end
  end

  // The FIFO write port takes the decision directly, so an accepted flit is written on the
  // edge that advances the expected seq.
  assign fifo_write = accept && flit_valid;
  assign fifo_data = {high_q, low_q};

  // ERROR COUNTERS
  // The Gray copies follow the counts a cycle later and change one bit at a time.
  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      crc_errors_q <= '0;
      seq_errors_q <= '0;
      fifo_drops_q <= '0;
      crc_gray_q <= '0;
      seq_gray_q <= '0;
      fifo_gray_q <= '0;
    end
    else begin
      if (crc_error_q)
        crc_errors_q <= crc_errors_q + 1'b1;
      if (seq_error_q)
        seq_errors_q <= seq_errors_q + 1'b1;
      if (fifo_drop_q)
        fifo_drops_q <= fifo_drops_q + 1'b1;
      crc_gray_q <= crc_errors_q ^ (crc_errors_q >> 1);
      seq_gray_q <= seq_errors_q ^ (seq_errors_q >> 1);
      fifo_gray_q <= fifo_drops_q ^ (fifo_drops_q >> 1);
    end
  end

  // OUTPUTS
  assign init_request = init_request_q;
  assign phase = phase_q;
  assign partner_epoch = partner_epoch_q;
  assign expect_seq = expect_q;
  assign ack_seq = ack_q;
  assign ack_count = ack_count_q;
  assign load_count = load_count_q;
  assign partner_snapshot = snapshot_q;
  assign credit_event = credit_q;
  assign crc_errors_gray = crc_gray_q;
  assign seq_errors_gray = seq_gray_q;
  assign fifo_drops_gray = fifo_gray_q;

endmodule
