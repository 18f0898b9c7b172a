// Resets of the link layer, which takes its rx, tx and core sides through reset as one unit.
module link_reset (
  input  logic       rx_clk,
  input  logic       tx_clk,
  input  logic       core_clk,
  input  logic       scan_mode,

  // RESET SOURCES
  input  logic       rx_rst_n,           // pin, asynchronous
  input  logic       tx_rst_n,           // pin, asynchronous
  input  logic       core_rst_n,         // pin
  input  logic       init_request,       // rx_clk: a new partner epoch in RUN, or a word after a zero word

  // CORE SIDE
  output logic       core_rst_sync_n,    // core reset alone: input buffer, lookup, registers
  output logic       core_link_hold,     // link logic of the core side stands still
  output logic       core_link_rst_n,
  output logic [7:0] epoch,              // own epoch, taken by rx and tx while in reset

  // LINK SIDES
  output logic       rx_link_hold,
  output logic       rx_link_rst_n,
  output logic       rx_count_rst_n,     // core reset carried to the rx error counters
  output logic       tx_link_hold,
  output logic       tx_link_rst_n,
  output logic       tx_count_rst_n      // core reset carried to the tx error counter
);

  // A round first stops every side and then resets it, so that no side clears a count or a
  // pointer that another side still reads. A side stops at once on its own reset or request,
  // and on the round's assert as seen through its synchronizer. The link sides reset when
  // they see the assert, and the core side last, once both have reported it. While the core
  // pin is low the core side is also held in reset once both have reported, because scan
  // mode can release every reset before the round after the pin has run.
  //
  // The round holds the assert for at least 2^DWELL_W core cycles before it trusts a report,
  // longer than a report takes to fall and rise again across a half-rate link clock and a
  // tx clock switch, so a report left over from the last round is never taken for this one.
  localparam int DWELL_W = 6;

  logic               core_pin_n;
  logic               assert_q;
  logic               reset_q;
  logic               clear_q;
  logic [DWELL_W-1:0] dwell_q;
  logic [7:0]         epoch_q;
  logic               request_seen;
  logic               scan_seen;
  logic               scan_q;
  logic               scan_entry;
  logic               rx_request_seen;
  logic               tx_request_seen;
  logic               rx_done_seen;
  logic               tx_done_seen;
  logic               rx_pin_n;
  logic               rx_assert_seen;
  logic               rx_clear_seen;
  logic               rx_request_q;
  logic               rx_release_q;
  logic               rx_done_q;
  logic               tx_pin_n;
  logic               tx_assert_seen;
  logic               tx_clear_seen;
  logic               tx_request_q;
  logic               tx_release_q;
  logic               tx_done_q;

  // CORE SIDE
  reset_sync u_core_pin_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_pin_n)
  );

  assign core_rst_sync_n = core_pin_n || scan_mode;

  sync_bit u_rx_request_sync (
    .clk (core_clk),
    .d   (rx_request_q),
    .q   (rx_request_seen)
  );

  sync_bit u_tx_request_sync (
    .clk (core_clk),
    .d   (tx_request_q),
    .q   (tx_request_seen)
  );

  sync_bit u_rx_done_sync (
    .clk (core_clk),
    .d   (rx_done_q),
    .q   (rx_done_seen)
  );

  sync_bit u_tx_done_sync (
    .clk (core_clk),
    .d   (tx_done_q),
    .q   (tx_done_seen)
  );

  assign request_seen = rx_request_seen || tx_request_seen;

  // SCAN ENTRY
  sync_bit u_scan_sync (
    .clk (core_clk),
    .d   (scan_mode),
    .q   (scan_seen)
  );

  always_ff @(posedge core_clk)
    scan_q <= scan_seen;

  assign scan_entry = scan_seen && !scan_q;

  // EPOCH
  // The epoch steps once per round and has no reset, so that it differs after a core reset
  // from the one that the partner recorded before it. A reset value would repeat after two
  // core resets in a row, and the partner in RUN ignores an INIT with a repeated epoch.
  //
  // A round held across scan mode resets the sides again when scan mode ends, after a
  // session on the epoch that they took before it, so it steps once more on entry. The
  // sides take no epoch while scan mode masks their resets, whereas a step at the exit
  // could race a round that ends as the exit is seen.
  always_ff @(posedge core_clk)
    if (!assert_q && (!core_rst_sync_n || request_seen) || assert_q && scan_entry)
      epoch_q <= epoch_q + 1'b1;

  assign epoch = epoch_q;

  // ROUND CONTROL
  // clear_q marks a round started by a core reset, which also clears the link error counters.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      assert_q <= 1'b1;
      clear_q <= 1'b1;
      dwell_q <= '0;
    end
    else if (!assert_q) begin
      if (request_seen) begin
        assert_q <= 1'b1;
        dwell_q <= '0;
      end
    end
    else if (!(&dwell_q)) begin
      dwell_q <= dwell_q + 1'b1;
    end
    else if (reset_q && !request_seen) begin
      assert_q <= 1'b0;
      clear_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n || !assert_q)
      reset_q <= 1'b0;
    else if (&dwell_q && rx_done_seen && tx_done_seen)
      reset_q <= 1'b1;
  end

  assign core_link_hold = (assert_q || !core_rst_sync_n) && !scan_mode;
  assign core_link_rst_n = !(reset_q || (!core_pin_n && rx_done_seen && tx_done_seen)) || scan_mode;

  // RX SIDE
  reset_sync u_rx_pin_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_pin_n)
  );

  sync_bit u_rx_assert_sync (
    .clk (rx_clk),
    .d   (assert_q),
    .q   (rx_assert_seen)
  );

  sync_bit u_rx_clear_sync (
    .clk (rx_clk),
    .d   (clear_q),
    .q   (rx_clear_seen)
  );

  // The request stays up, and the side stays stopped, until the core side has answered it.
  always_ff @(posedge rx_clk) begin
    rx_request_q <= !rx_pin_n || init_request || (rx_request_q && !rx_assert_seen);
    rx_release_q <= !rx_assert_seen;
    rx_done_q <= rx_assert_seen && !rx_release_q;
  end

  assign rx_link_hold = (rx_request_q || rx_assert_seen) && !scan_mode;
  assign rx_link_rst_n = rx_release_q || scan_mode;
  assign rx_count_rst_n = !rx_clear_seen || scan_mode;

  // TX SIDE
  reset_sync u_tx_pin_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_pin_n)
  );

  sync_bit u_tx_assert_sync (
    .clk (tx_clk),
    .d   (assert_q),
    .q   (tx_assert_seen)
  );

  sync_bit u_tx_clear_sync (
    .clk (tx_clk),
    .d   (clear_q),
    .q   (tx_clear_seen)
  );

  always_ff @(posedge tx_clk) begin
    tx_request_q <= !tx_pin_n || (tx_request_q && !tx_assert_seen);
    tx_release_q <= !tx_assert_seen;
    tx_done_q <= tx_assert_seen && !tx_release_q;
  end

  assign tx_link_hold = (tx_request_q || tx_assert_seen) && !scan_mode;
  assign tx_link_rst_n = tx_release_q || scan_mode;
  assign tx_count_rst_n = !tx_clear_seen || scan_mode;

endmodule
