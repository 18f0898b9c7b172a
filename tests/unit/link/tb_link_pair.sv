`timescale 1ps/1ps

// Two link ports joined back to back, with word corruption and resets of either end.
module tb_link_pair;
  import router_pkg::*;

  localparam int ENDS = 2;
  localparam int PIPE = 6;                  // grant to sw_flit_in, core cycles
  localparam int POOL = CREDIT_SLOTS - NUM_VCS * RESERVED_DEFAULT;
  localparam int DRIVE = 50;                // inputs change this long after the sampling edge

  int errors = 0;
  int seed = 1;

  // CLOCKS
  // Each end has its own core and transmit clocks. Each receive clock is the partner's
  // selected transmit clock after the cable.
  logic [ENDS-1:0] core_clk = '0;
  logic [ENDS-1:0] tx_full_clk = '0;
  logic [ENDS-1:0] tx_half_clk = '0;
  logic [ENDS-1:0] rx_clk;
  logic scan_clk = 1'b0;
  bit scan_clock_on = 1'b0;
  int core_half_period [ENDS] = '{417, 421};

  always #(core_half_period[0]) core_clk[0] = !core_clk[0];
  always #(core_half_period[1]) core_clk[1] = !core_clk[1];
  always #500 tx_full_clk[0] = !tx_full_clk[0];
  always #503 tx_full_clk[1] = !tx_full_clk[1];
  always #1000 tx_half_clk[0] = !tx_half_clk[0];
  always #1006 tx_half_clk[1] = !tx_half_clk[1];
  always #5000 scan_clk = scan_clock_on && !scan_clk;


  // PORTS
  logic [ENDS-1:0] tx_clk_sel = '0;
  logic [ENDS-1:0] rx_rst_n = '0;
  logic [ENDS-1:0] tx_rst_n = '0;
  logic [ENDS-1:0] core_rst_n = '0;
  logic [ENDS-1:0] scan_mode = '0;
  logic [WORD_W-1:0] tx_word [ENDS];
  logic [WORD_W-1:0] rx_word [ENDS];
  logic [WORD_W-1:0] damage [ENDS];
  logic [ENDS-1:0] sw_req_valid;
  logic [1:0] sw_req_vc [ENDS];
  logic [ENDS-1:0] sw_req_epoch;
  logic [ENDS-1:0] sw_grant_valid = '0;
  logic [ENDS-1:0] sw_grant_ok = '0;
  logic [1:0] sw_grant_vc [ENDS];
  logic [ENDS-1:0] sw_flit_out_valid;
  logic [FLIT_W-1:0] sw_flit_out [ENDS];
  logic [ENDS-1:0] sw_flit_in_valid = '0;
  logic [FLIT_W-1:0] sw_flit_in [ENDS];
  logic [NUM_VCS-1:0] sw_credit [ENDS];
  logic [ENDS-1:0] sw_space;
  logic [ENDS-1:0] sw_link_up;
  logic [ENDS-1:0] sw_reload;
  logic [31:0] sw_reload_occ [ENDS];
  logic [ENDS-1:0] reg_req = '0;
  logic [ENDS-1:0] reg_write = '0;
  logic [9:0] reg_addr [ENDS];
  logic [31:0] reg_wdata [ENDS];
  logic [ENDS-1:0] reg_ack;
  logic [31:0] reg_rdata [ENDS];

  // The cable delays each word by 100 ps and flips the bits of damage, which the bench
  // sets a little after each transmit edge.
  assign #100 rx_word[1] = tx_word[0] ^ damage[0];
  assign #100 rx_word[0] = tx_word[1] ^ damage[1];

  for (genvar e = 0; e < ENDS; e++) begin : g_end
    logic [2:0] unused_req_out;
    logic [7:0] unused_req_age;
    logic unused_req_head;
    logic unused_req_tail;
    logic [PORT_SCAN_CHAINS-1:0] scan_out;

    link_port u_port (
      .rx_clk            (rx_clk[e]),
      .rx_rst_n          (rx_rst_n[e]),
      .phy_rx_word       (rx_word[e]),
      .tx_full_clk       (tx_full_clk[e]),
      .tx_half_clk       (tx_half_clk[e]),
      .tx_clk_sel        (tx_clk_sel[e]),
      .tx_rst_n          (tx_rst_n[e]),
      .phy_tx_word       (tx_word[e]),
      .core_clk          (core_clk[e]),
      .core_rst_n        (core_rst_n[e]),
      .sw_req_valid      (sw_req_valid[e]),
      .sw_req_vc         (sw_req_vc[e]),
      .sw_req_out        (unused_req_out),
      .sw_req_age        (unused_req_age),
      .sw_req_head       (unused_req_head),
      .sw_req_tail       (unused_req_tail),
      .sw_req_epoch      (sw_req_epoch[e]),
      .sw_grant_valid    (sw_grant_valid[e]),
      .sw_grant_ok       (sw_grant_ok[e]),
      .sw_grant_vc       (sw_grant_vc[e]),
      .sw_flit_out_valid (sw_flit_out_valid[e]),
      .sw_flit_out       (sw_flit_out[e]),
      .sw_flit_in_valid  (sw_flit_in_valid[e]),
      .sw_flit_in        (sw_flit_in[e]),
      .sw_credit         (sw_credit[e]),
      .sw_space          (sw_space[e]),
      .sw_link_up        (sw_link_up[e]),
      .sw_reload         (sw_reload[e]),
      .sw_reload_occ     (sw_reload_occ[e]),
      .reg_req           (reg_req[e]),
      .reg_write         (reg_write[e]),
      .reg_addr          (reg_addr[e]),
      .reg_wdata         (reg_wdata[e]),
      .reg_ack           (reg_ack[e]),
      .reg_rdata         (reg_rdata[e]),
      .scan_clk          (scan_clk),
      .scan_mode         (scan_mode[e]),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (scan_out)
    );
  end

  assign #200 rx_clk[1] = g_end[0].u_port.tx_clock;
  assign #200 rx_clk[0] = g_end[1].u_port.tx_clock;

  // Appends into each end's input buffer and its snapshots, for the scoreboard.
  logic [ENDS-1:0] append_valid;
  logic [FLIT_W-1:0] append_flit [ENDS];
  logic [ENDS-1:0] trunc_done;
  logic [31:0] snapshot [ENDS];

  assign append_valid[0] = g_end[0].u_port.u_input_buffer.in_valid;
  assign append_flit[0] = g_end[0].u_port.u_input_buffer.in_flit;
  assign trunc_done[0] = g_end[0].u_port.u_input_buffer.trunc_done;
  assign snapshot[0] = g_end[0].u_port.u_input_buffer.occupancy_snapshot;
  assign append_valid[1] = g_end[1].u_port.u_input_buffer.in_valid;
  assign append_flit[1] = g_end[1].u_port.u_input_buffer.in_flit;
  assign trunc_done[1] = g_end[1].u_port.u_input_buffer.trunc_done;
  assign snapshot[1] = g_end[1].u_port.u_input_buffer.occupancy_snapshot;

  // The epoch has no reset, so a four-state simulation starts it from a value as the
  // silicon would.
  initial begin
    g_end[0].u_port.u_link_reset.epoch_q = 8'h3C;
    g_end[1].u_port.u_link_reset.epoch_q = 8'hC3;
  end

  // TEST CONTROLS
  int traffic_pct [ENDS];                 // chance of a grant to the output per core cycle
  int drain_pct [ENDS];                   // chance that an input request is granted
  int damage_per_mille [ENDS];            // words damaged on the cable from that end
  int damaged_words [ENDS];
  logic [WORD_W-1:0] last_done_ack [ENDS];
  logic [WORD_W-1:0] replayed [ENDS];
  int replay_words [ENDS];                // words on the cable replaced by replayed
  int lose_init [ENDS];                   // INIT words from that end still to be lost

  initial begin
    for (int e = 0; e < ENDS; e++) begin
      traffic_pct[e] = 0;
      drain_pct[e] = 100;
      damage_per_mille[e] = 0;
      damaged_words[e] = 0;
      damage[e] = '0;
      replay_words[e] = 0;
      lose_init[e] = 0;
    end
  end

  // CABLE DAMAGE
  for (genvar e = 0; e < ENDS; e++) begin : g_cable
    always @(posedge g_end[e].u_port.tx_clock) begin
      #50;
      damage[e] = '0;
      if ($urandom_range(999) < damage_per_mille[e]) begin
        damage[e][$urandom_range(WORD_W - 1)] = 1'b1;
        damaged_words[e]++;
      end
      if (!tx_word[e][W_FLIT_VALID] && !tx_word[e][W_CREDIT_VALID] && tx_word[e][W_SEQ_LO +: 6] == CTRL_DONE_ACK)
        last_done_ack[e] = tx_word[e];

      // A long cable still carries words sent before the partner's reset
      if (replay_words[e] > 0) begin
        damage[e] = tx_word[e] ^ replayed[e];
        replay_words[e]--;
      end
      else if (lose_init[e] > 0 && !tx_word[e][W_FLIT_VALID] && !tx_word[e][W_CREDIT_VALID]
               && tx_word[e][W_SEQ_LO +: 6] == CTRL_INIT) begin
        damage[e][0] = 1'b1;
        lose_init[e]--;
      end
    end
  end

  // SWITCH MODEL
  // For each end's output the bench plays the allocator: it keeps the credit rule and
  // the replay space, and its grants reach sw_flit_in PIPE cycles later.
  int used [ENDS][NUM_VCS];
  int space [ENDS];
  int next_id [ENDS][NUM_VCS];
  int packet_left [ENDS][NUM_VCS];
  int risk_limit [ENDS][NUM_VCS];
  logic pipe_valid [ENDS][PIPE];
  logic [FLIT_W-1:0] pipe_flit [ENDS][PIPE];
  int reloads [ENDS];
  int written [ENDS];
  int discarded [ENDS];

  function automatic bit credit_allows(int e, int v);
    int excess;
    if (used[e][v] < RESERVED_DEFAULT)
      return 1;
    excess = 0;
    for (int w = 0; w < NUM_VCS; w++)
      if (used[e][w] > RESERVED_DEFAULT)
        excess += used[e][w] - RESERVED_DEFAULT;
    return excess < POOL;
  endfunction

  function automatic logic [FLIT_W-1:0] make_flit(int e, int v);
    logic [FLIT_W-1:0] flit;
    int length;
    flit = '0;
    flit[127:126] = 2'(v);
    if (packet_left[e][v] == 0) begin
      length = $urandom_range(4, 1);
      flit[F_HEAD] = 1'b1;
      flit[F_DEST_HI:F_DEST_LO] = 9'($urandom);
      flit[F_DIR_HI:F_DIR_LO] = 4'($urandom_range(6, 1));
      packet_left[e][v] = length;
    end
    packet_left[e][v]--;
    flit[F_TAIL] = packet_left[e][v] == 0;
    flit[35:32] = 4'(e);
    flit[31:0] = 32'(next_id[e][v]);
    next_id[e][v]++;
    return flit;
  endfunction

  for (genvar e = 0; e < ENDS; e++) begin : g_switch
    logic link_up_q = 1'b0;

    always @(posedge core_clk[e]) begin
      int order;
      int v;
      if (!core_rst_n[e]) begin
        for (int i = 0; i < PIPE; i++)
          pipe_valid[e][i] = 1'b0;
        for (int w = 0; w < NUM_VCS; w++)
          packet_left[e][w] = 0;
        sw_flit_in_valid[e] <= #DRIVE 1'b0;
      end
      else begin
        // a flit presented in the last cycle was written only if the link was up
        if (sw_flit_in_valid[e]) begin
          if (sw_link_up[e])
            written[e]++;
          else
            discarded[e]++;
        end

        if (sw_reload[e]) begin
          reloads[e]++;
          if (sw_reload_occ[e] !== snapshot[1 - e]) begin
            $display("FAIL end %0d reload %h, partner snapshot %h", e, sw_reload_occ[e], snapshot[1 - e]);
            errors++;
          end
          for (int w = 0; w < NUM_VCS; w++)
            used[e][w] = int'(sw_reload_occ[e][8 * w +: 8]);
          space[e] = REPLAY_SLOTS;
        end
        for (int w = 0; w < NUM_VCS; w++)
          if (sw_credit[e][w]) begin
            used[e][w]--;
            if (used[e][w] < 0) begin
              $display("FAIL end %0d credit underflow on VC %0d", e, w);
              errors++;
            end
          end
        if (sw_space[e])
          space[e]++;
        if (space[e] > REPLAY_SLOTS) begin
          $display("FAIL end %0d replay space %0d", e, space[e]);
          errors++;
        end

        // every flit sent crc_before the link went down may be lost
        if (link_up_q && !sw_link_up[e])
          for (int w = 0; w < NUM_VCS; w++)
            risk_limit[e][w] = next_id[e][w];
        link_up_q <= sw_link_up[e];

        sw_flit_in_valid[e] <= #DRIVE pipe_valid[e][PIPE - 1];
        sw_flit_in[e] <= #DRIVE pipe_flit[e][PIPE - 1];
        for (int i = PIPE - 1; i > 0; i--) begin
          pipe_valid[e][i] = pipe_valid[e][i - 1];
          pipe_flit[e][i] = pipe_flit[e][i - 1];
        end
        pipe_valid[e][0] = 1'b0;
        if (sw_link_up[e] && space[e] > 0 && $urandom_range(99) < traffic_pct[e]) begin
          order = $urandom_range(NUM_VCS - 1);
          for (int k = 0; k < NUM_VCS; k++) begin
            v = (order + k) % NUM_VCS;
            if (!pipe_valid[e][0] && credit_allows(e, v)) begin
              pipe_valid[e][0] = 1'b1;
              pipe_flit[e][0] = make_flit(e, v);
              used[e][v]++;
              space[e]--;
            end
          end
        end
      end
    end
  end

  // LINK STATE RULES
  // sw_reload comes at least eight cycles after sw_link_up falls and at least one cycle
  // before it rises.
  for (genvar e = 0; e < ENDS; e++) begin : g_rules
    int down_cycles = 0;
    logic reloaded = 1'b0;
    logic link_up_q = 1'b0;

    always @(posedge core_clk[e]) begin
      if (sw_link_up[e] === 1'b1 && !link_up_q && (!reloaded || sw_reload[e] === 1'b1)) begin
        $display("FAIL end %0d sw_link_up rose without a reload in an earlier cycle", e);
        errors++;
      end
      if (sw_reload[e] === 1'b1) begin
        if (down_cycles < 8) begin
          $display("FAIL end %0d sw_reload %0d cycles after sw_link_up fell", e, down_cycles);
          errors++;
        end
        reloaded = 1'b1;
      end
      if (sw_link_up[e] === 1'b1) begin
        down_cycles = 0;
        reloaded = 1'b0;
      end
      else begin
        down_cycles++;
      end
      link_up_q = sw_link_up[e] === 1'b1;
    end
  end

  // INPUT SIDE
  // Requests are granted at random, so the input buffers fill when drain_pct is low. As
  // at the allocator, a refusal holds for every later request of the VC with the same
  // epoch bit.
  for (genvar e = 0; e < ENDS; e++) begin : g_sink
    logic refused [NUM_VCS];
    logic refused_epoch [NUM_VCS];

    initial
      for (int v = 0; v < NUM_VCS; v++)
        refused[v] = 1'b0;

    always @(posedge core_clk[e]) begin
      int v;
      logic ok;
      ok = 1'b0;
      if (sw_req_valid[e] === 1'b1) begin
        v = sw_req_vc[e];
        if (!(refused[v] && refused_epoch[v] == sw_req_epoch[e])) begin
          refused[v] = 1'b0;
          ok = $urandom_range(99) < drain_pct[e];
          if (!ok) begin
            refused[v] = 1'b1;
            refused_epoch[v] = sw_req_epoch[e];
          end
        end
      end
      if (!core_rst_n[e])
        for (int w = 0; w < NUM_VCS; w++)
          refused[w] = 1'b0;
      sw_grant_valid[e] <= #DRIVE sw_req_valid[e] === 1'b1;
      sw_grant_ok[e] <= #DRIVE ok;
      sw_grant_vc[e] <= #DRIVE sw_req_vc[e];
    end
  end

  // SCOREBOARD
  // Flits from end e are checked as they enter the partner's input buffer: in order, never
  // twice, and skipping only flits that were at risk when e's link last went down.
  int expect_id [ENDS][NUM_VCS];
  int arrived [ENDS];

  for (genvar e = 0; e < ENDS; e++) begin : g_score
    always @(posedge core_clk[1 - e]) begin
      int v;
      int id;
      if (append_valid[1 - e] === 1'b1) begin
        v = append_flit[1 - e][127:126];
        id = int'(append_flit[1 - e][31:0]);
        if (append_flit[1 - e][35:32] != 4'(e)) begin
          $display("FAIL flit into end %0d is not from end %0d: %h", 1 - e, e, append_flit[1 - e]);
          errors++;
        end
        else if (id < expect_id[e][v]) begin
          $display("FAIL end %0d VC %0d: flit %0d again or out of order, expected %0d", e, v, id, expect_id[e][v]);
          errors++;
        end
        else if (id > expect_id[e][v] && id > risk_limit[e][v]) begin
          $display("FAIL end %0d VC %0d: flits %0d to %0d lost without a reset", e, v, expect_id[e][v], id - 1);
          errors++;
        end
        expect_id[e][v] = id + 1;
        arrived[e]++;
      end
    end
  end

  // REGISTER BUS
  task automatic reg_access(input int e, input bit write, input logic [9:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge core_clk[e]);
    #DRIVE;
    reg_req[e] = 1'b1;
    reg_write[e] = write;
    reg_addr[e] = addr;
    reg_wdata[e] = wdata;
    do
      @(posedge core_clk[e]);
    while (reg_ack[e] !== 1'b1);
    rdata = reg_rdata[e];
    #DRIVE;
    reg_req[e] = 1'b0;
    @(posedge core_clk[e]);
  endtask

  task automatic reg_expect(input int e, input logic [9:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    reg_access(e, 1'b0, addr, '0, rdata);
    if (rdata !== value) begin
      $display("FAIL end %0d %s reads %h, expected %h", e, name, rdata, value);
      errors++;
    end
  endtask

  // PHASE HELPERS
  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk[0]);
  endtask

  task automatic wait_link_up(input string phase, input int limit = 4000);
    int cycles;
    cycles = 0;
    while (!(sw_link_up[0] === 1'b1 && sw_link_up[1] === 1'b1) && cycles < limit) begin
      @(posedge core_clk[0]);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("FAIL %s: link not up after %0d core cycles", phase, cycles);
      errors++;
    end
    else
      $display("     %s: link up after %0d core cycles", phase, cycles);
  endtask

  // Every reset pin of end 0 goes low together, as at a power-up. End 0's input buffer is
  // cleared, so the flits that end 1 has sent count as lost.
  task automatic power_down_end0();
    @(posedge core_clk[0]);
    core_rst_n[0] <= #DRIVE 1'b0;
    rx_rst_n[0] = 1'b0;
    tx_rst_n[0] = 1'b0;
    for (int v = 0; v < NUM_VCS; v++)
      risk_limit[1][v] = next_id[1][v];
  endtask

  task automatic release_end0();
    @(posedge core_clk[0]);
    core_rst_n[0] <= #DRIVE 1'b1;
    wait_core(10);
    rx_rst_n[0] = 1'b1;
    wait_core(10);
    tx_rst_n[0] = 1'b1;
  endtask

  // With traffic stopped and the inputs draining, every flit sent must arrive and every
  // credit and replay slot must come back.
  task automatic check_quiet(input string phase);
    int stall;
    traffic_pct[0] = 0;
    traffic_pct[1] = 0;
    drain_pct[0] = 100;
    drain_pct[1] = 100;
    wait_core(3000);
    for (int e = 0; e < ENDS; e++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (expect_id[e][v] != next_id[e][v]) begin
          $display("FAIL %s: end %0d VC %0d sent %0d flits, %0d arrived in order", phase, e, v, next_id[e][v], expect_id[e][v]);
          errors++;
        end
        if (used[e][v] != 0) begin
          $display("FAIL %s: end %0d VC %0d has %0d credits outstanding", phase, e, v, used[e][v]);
          errors++;
        end
      end
      if (space[e] != REPLAY_SLOTS) begin
        $display("FAIL %s: end %0d replay space %0d", phase, e, space[e]);
        errors++;
      end
    end
    $display("     %s: flits arrived %0d and %0d, damaged words %0d and %0d", phase, arrived[0], arrived[1],
             damaged_words[0], damaged_words[1]);
  endtask

  // WATCHDOG
  initial begin
    #60ms;
    $display("FAIL watchdog");
    $finish;
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [31:0] crc_before;
    int crc_damage;
    logic [7:0] recorded;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int e = 0; e < ENDS; e++) begin
      reg_addr[e] = '0;
      reg_wdata[e] = '0;
      sw_flit_in[e] = '0;
      sw_grant_vc[e] = '0;
      space[e] = 0;
      reloads[e] = 0;
      written[e] = 0;
      discarded[e] = 0;
      arrived[e] = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        used[e][v] = 0;
        next_id[e][v] = 0;
        packet_left[e][v] = 0;
        risk_limit[e][v] = 0;
        expect_id[e][v] = 0;
      end
      for (int i = 0; i < PIPE; i++)
        pipe_valid[e][i] = 1'b0;
    end

    // POWER-UP
    repeat (30)
      @(posedge core_clk[0]);
    rx_rst_n = '1;
    tx_rst_n = '1;
    core_rst_n = '1;
    wait_link_up("power-up");

    // REGISTERS
    reg_access(0, 1'b1, 10'h043, 32'h0000_0015, rdata);
    reg_expect(0, 10'h043, 32'h0000_0015, "META[3]");
    reg_expect(0, 10'h044, 32'h0000_0000, "META[4]");
    reg_access(1, 1'b1, 10'h005, 32'h00AB_CDEF, rdata);
    reg_expect(1, 10'h005, 32'h00AB_CDEF, "TABLE[5]");
    reg_expect(1, 10'h0FF, 32'h0000_0000, "an unmapped word");

    // CLEAN TRAFFIC
    traffic_pct[0] = 90;
    traffic_pct[1] = 90;
    wait_core(2000);
    check_quiet("clean traffic");

    // DAMAGED WORDS
    // CRC_ERRORS of end 1 must grow by exactly the words damaged on the way to it.
    reg_access(1, 1'b0, 10'h080, '0, crc_before);
    crc_damage = damaged_words[0];
    damage_per_mille[0] = 20;
    damage_per_mille[1] = 20;
    traffic_pct[0] = 90;
    traffic_pct[1] = 90;
    wait_core(3000);
    damage_per_mille[0] = 0;
    damage_per_mille[1] = 0;
    check_quiet("damaged words");
    reg_expect(1, 10'h080, crc_before + 32'(damaged_words[0] - crc_damage), "CRC_ERRORS");
    reg_access(0, 1'b0, 10'h083, '0, rdata);
    $display("     damaged words: end 0 REPLAYS %0d", rdata);

    // RX RESET OF END 0 IN MID-TRAFFIC
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    drain_pct[0] = 20;
    drain_pct[1] = 20;
    wait_core(1500);
    rx_rst_n[0] = 1'b0;
    wait_core(10);
    rx_rst_n[0] = 1'b1;
    wait_link_up("rx reset of end 0");
    wait_core(1500);
    check_quiet("rx reset of end 0");

    // TX RESET OF END 1 IN MID-TRAFFIC
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    drain_pct[0] = 30;
    drain_pct[1] = 10;
    damage_per_mille[0] = 10;
    damage_per_mille[1] = 10;
    wait_core(1500);
    @(posedge tx_full_clk[1]);
    tx_rst_n[1] = 1'b0;
    wait_core(10);
    tx_rst_n[1] = 1'b1;
    wait_link_up("tx reset of end 1");
    wait_core(1500);
    damage_per_mille[0] = 0;
    damage_per_mille[1] = 0;
    check_quiet("tx reset of end 1");

    // CORE RESET OF END 1 IN MID-TRAFFIC
    // The reset clears end 1's input buffer, so its flits count as lost.
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    drain_pct[0] = 20;
    drain_pct[1] = 20;
    wait_core(1500);
    @(posedge core_clk[1]);
    core_rst_n[1] <= #DRIVE 1'b0;
    for (int v = 0; v < NUM_VCS; v++)
      risk_limit[0][v] = next_id[0][v];
    repeat (10)
      @(posedge core_clk[1]);
    core_rst_n[1] <= #DRIVE 1'b1;
    reg_expect(1, 10'h043, 32'h0000_0000, "META[3] after the core reset");
    wait_link_up("core reset of end 1");
    wait_core(1500);
    check_quiet("core reset of end 1");

    // BOTH ENDS AT ONCE, THEN AGAIN DURING LINK INIT
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    drain_pct[0] = 30;
    drain_pct[1] = 30;
    wait_core(1000);
    rx_rst_n = '0;
    wait_core(10);
    rx_rst_n = '1;
    wait_link_up("rx reset of both ends");
    wait_core(500);
    tx_rst_n[0] = 1'b0;
    wait_core(10);
    tx_rst_n[0] = 1'b1;
    wait_core(150);
    rx_rst_n[1] = 1'b0;
    wait_core(10);
    rx_rst_n[1] = 1'b1;
    wait_link_up("reset of end 1 during link init");
    wait_core(500);
    check_quiet("resets during link init");

    // SLOW CORE AT END 1
    // End 1's core runs at half rate, so its rx FIFO fills and words are dropped and resent.
    reg_access(1, 1'b0, 10'h082, '0, crc_before);
    core_half_period[1] = 842;
    traffic_pct[0] = 100;
    traffic_pct[1] = 50;
    drain_pct[1] = 100;
    wait_core(3000);
    check_quiet("slow core at end 1");
    reg_access(1, 1'b0, 10'h082, '0, rdata);
    $display("     slow core at end 1: FIFO_DROPS %0d", rdata - crc_before);
    if (rdata == crc_before) begin
      $display("FAIL slow core at end 1: no word was dropped for a full rx FIFO");
      errors++;
    end
    core_half_period[1] = 421;

    // RATE SWITCH OF END 0'S TRANSMIT CLOCK
    // The select holds each value for far more than ten half-rate cycles.
    traffic_pct[0] = 90;
    traffic_pct[1] = 90;
    wait_core(500);
    tx_clk_sel[0] = 1'b1;
    wait_core(1500);
    tx_clk_sel[0] = 1'b0;
    wait_core(500);
    if (sw_link_up !== 2'b11) begin
      $display("FAIL rate switch: the link went down");
      errors++;
    end
    check_quiet("rate switch of end 0");

    // POWER-UP OF END 0 WITH THE EPOCH THAT END 1 RECORDED
    // An epoch without a reset value takes this value after its step in 1 of 256
    // power-ups. End 1 stays in RUN and must take the next INIT after end 0's zero words.
    reg_access(1, 1'b0, 10'h080, '0, crc_before);
    recorded = g_end[1].u_port.u_rx_link.partner_epoch_q;
    power_down_end0();
    wait_core(40);
    g_end[0].u_port.u_link_reset.epoch_q = recorded;
    wait_core(160);
    release_end0();
    wait_link_up("power-up of end 0 with the recorded epoch");
    if (g_end[0].u_port.u_rx_link.epoch_q !== recorded) begin
      $display("FAIL power-up of end 0: its epoch is %h, not the recorded %h", g_end[0].u_port.u_rx_link.epoch_q,
               recorded);
      errors++;
    end
    reg_access(1, 1'b0, 10'h080, '0, rdata);
    $display("     power-up of end 0 with the recorded epoch %h: end 1 CRC_ERRORS +%0d", recorded,
             rdata - crc_before);
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    wait_core(1500);
    check_quiet("power-up of end 0 with the recorded epoch");

    // SCAN MODE AT END 0 WITH ITS RESET PINS LOW
    // End 0 works on scan_clk while its reset round is held by the pins, and its link comes
    // up. The reset that follows scan mode must send a new epoch, which end 1 then records.
    power_down_end0();
    wait_core(200);
    scan_mode[0] = 1'b1;
    scan_clock_on = 1'b1;
    wait_link_up("scan mode at end 0", 40000);
    recorded = g_end[1].u_port.u_rx_link.partner_epoch_q;
    scan_clock_on = 1'b0;
    wait (scan_clk === 1'b0);
    #20000;
    scan_mode[0] = 1'b0;
    wait_core(200);
    release_end0();
    wait_link_up("reset after scan mode at end 0");
    $display("     scan mode at end 0: epoch %h in scan mode, %h after", recorded,
             g_end[1].u_port.u_rx_link.partner_epoch_q);
    if (g_end[1].u_port.u_rx_link.partner_epoch_q === recorded) begin
      $display("FAIL reset after scan mode at end 0: end 0 sent epoch %h again", recorded);
      errors++;
    end
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    wait_core(1500);
    check_quiet("reset after scan mode at end 0");

    // POWER-UP OF END 0 WITH THE RECORDED EPOCH AND AN OLD DONE_ACK ON THE CABLE
    // End 1's last DONE_ACK answers the epoch that end 0 keeps, and the cable delivers it
    // twice more once end 0 leaves reset, while its first INIT words are lost. End 0 must not
    // take it, and end 1 must leave its session at end 0's zero words.
    recorded = g_end[1].u_port.u_rx_link.partner_epoch_q;
    replayed[1] = last_done_ack[1];
    power_down_end0();
    wait_core(40);
    g_end[0].u_port.u_link_reset.epoch_q = recorded;
    wait_core(160);
    lose_init[0] = 40;
    release_end0();
    wait (g_end[0].u_port.u_rx_link.rst_n === 1'b1 && g_end[0].u_port.u_rx_link.hold === 1'b0);
    replay_words[1] = 2;
    wait_link_up("power-up of end 0 with an old DONE_ACK on the cable");
    if (replayed[1][47:40] !== recorded) begin
      $display("FAIL power-up of end 0: the replayed DONE_ACK echoes %h, not %h", replayed[1][47:40], recorded);
      errors++;
    end
    traffic_pct[0] = 80;
    traffic_pct[1] = 80;
    wait_core(1500);
    check_quiet("power-up of end 0 with an old DONE_ACK on the cable");

    // SUMMARY
    $display("     reloads %0d and %0d, flits written %0d and %0d, discarded %0d and %0d",
             reloads[0], reloads[1], written[0], written[1], discarded[0], discarded[1]);
    if (errors == 0)
      $display("PASS tb_link_pair");
    else
      $display("FAIL tb_link_pair: %0d errors", errors);
    $finish;
  end

endmodule
