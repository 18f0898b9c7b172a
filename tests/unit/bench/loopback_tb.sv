// Link partner and home agent models run against each other, with faults on both sides of the link.
module loopback_tb;
  import router_pkg::*;
  import bench_pkg::*;
  import scoreboard::*;
  import traffic_pkg::*;
  import link_layer_pkg::*;

  int unsigned seed = 1;

  // CLOCKS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(0.5) clk_a = !clk_a;
  always #(0.499) clk_b = !clk_b;
  always #(0.417) core_clk = !core_clk;

  // LINK
  // Each word spends one clock on the wire, so that it never changes on the edge that samples it.
  word_t word_a;
  word_t word_b;
  word_t wire_ab = '0;
  word_t wire_ba = '0;

  always @(posedge clk_a)
    wire_ab <= word_a;

  always @(posedge clk_b)
    wire_ba <= word_b;

  link_partner #(.PORT(0)) u_a (
    .tx_clk      (clk_a),
    .tx_word     (word_a),
    .rx_full_clk (clk_b),
    .rx_half_clk (clk_b),
    .rx_half     (1'b0),
    .rx_word     (wire_ba)
  );

  link_partner #(.PORT(1)) u_b (
    .tx_clk      (clk_b),
    .tx_word     (word_b),
    .rx_full_clk (clk_a),
    .rx_half_clk (clk_a),
    .rx_half     (1'b0),
    .rx_word     (wire_ab)
  );

  // HOME AGENTS
  // Agent 0's input side feeds agent 1's output side through one register stage, and back.
  logic               in_valid[2];
  flit_t              in_flit[2];
  logic [NUM_VCS-1:0] in_credit[2] = '{default: '0};
  logic               in_ready[2] = '{default: 1'b0};
  logic               out_valid[2] = '{default: 1'b0};
  flit_t              out_flit[2] = '{default: '0};
  logic [NUM_VCS-1:0] out_credit[2];
  logic               out_ready[2];
  int                 ready_age[2] = '{default: 0};   // cycles that out_ready has been high

  // A receiver's ready reaches the sender only after QUIET_CYCLES, because the router sends
  // nothing to an agent in the first eight cycles after its ready rises. With the stage's own
  // cycle, the first flit then lands in the ninth cycle.
  localparam int QUIET_CYCLES = 8;

  always @(posedge core_clk)
    for (int a = 0; a < 2; a++) begin
      out_valid[1 - a] <= in_valid[a];
      out_flit[1 - a] <= in_flit[a];
      in_credit[a] <= out_credit[1 - a];
      in_ready[a] <= out_ready[1 - a] && ready_age[1 - a] >= QUIET_CYCLES - 1;
      if (!out_ready[a])
        ready_age[a] <= 0;
      else if (ready_age[a] < QUIET_CYCLES)
        ready_age[a] <= ready_age[a] + 1;
    end

  for (genvar a = 0; a < 2; a++) begin : agent
    home_agent #(.AGENT(a)) u_agent (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[a]),
      .in_flit    (in_flit[a]),
      .in_credit  (in_credit[a]),
      .in_ready   (in_ready[a]),
      .out_valid  (out_valid[a]),
      .out_flit   (out_flit[a]),
      .out_credit (out_credit[a]),
      .out_ready  (out_ready[a])
    );
  end

  // CRC
  // CRC-16/CCITT-FALSE of "123456789" is 0x29B1. The word CRC must equal a
  // bytewise CRC of the same 18 bytes.
  function automatic logic [15:0] bytewise_crc(logic [7:0] bytes[$]);
    logic [15:0] crc = 16'hffff;
    foreach (bytes[k]) begin
      crc ^= {bytes[k], 8'h00};
      repeat (8)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  task automatic check_crc();
    logic [7:0] check[$] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    if (bytewise_crc(check) !== 16'h29b1)
      fail($sformatf("bytewise CRC of 123456789 is %h, expected 29b1", bytewise_crc(check)));
    repeat (200) begin
      logic [143:0] data = {random32(), random32(), random32(), random32(), 16'(random32())};
      logic [7:0] bytes[$];
      for (int k = 17; k >= 0; k--)
        bytes.push_back(data[8 * k +: 8]);
      if (word_crc(data) !== bytewise_crc(bytes))
        fail($sformatf("word CRC %h differs from bytewise CRC %h for %h", word_crc(data), bytewise_crc(bytes), data));
    end
  endtask

  // TRAFFIC
  function automatic void traffic(int port, int target);
    flit_source source = sources[port];
    source.targets = '{target};
    source.vcs = '{0, 1, 2, 3};
    source.dests = '{0, 17, 300};
    source.min_length = 1;
    source.max_length = 8;
    source.min_age = 0;
    source.max_age = 255;
    source.enabled = 1'b1;
  endfunction

  function automatic bit settled();
    for (int p = 0; p < 2; p++)
      if (!layers[p].settled() || !sinks[p].empty())
        return 1'b0;
    for (int p = 4; p < 6; p++)
      if (sources[p].backlog() != 0 || sources[p].outstanding() != 0 || !sinks[p].empty())
        return 1'b0;
    return board.missing() == 0;
  endfunction

  task automatic faults(real duration_ns);
    real end_ns = $realtime + duration_ns;
    int step = 0;
    while ($realtime < end_ns) begin
      int p = step % 2;
      link_layer layer = layers[p];
      step++;
      case ((step / 2) % 6)
        0: begin
          layer.corrupt_kinds = random_range(1, 7);
          layer.corrupt_words = random_range(1, 8);
        end
        1:
          layer.drop_words = random_range(1, 4);
        2: begin
          layer.rx_corrupt_kinds = random_range(1, 7);
          layer.rx_corrupt_words = random_range(1, 8);
        end
        3:
          if ($realtime > layer.missed_until_ns && $realtime > layers[1 - p].missed_until_ns)
            layer.stale_after_miss = 1'b1;
        4: begin
          sinks[p].hold = 1'b1;
          #(random_range(100, 400));
          sinks[p].hold = 1'b0;
        end
        default: begin
          sinks[4 + p].hold = 1'b1;
          #(random_range(100, 400));
          sinks[4 + p].hold = 1'b0;
        end
      endcase
      #(random_range(20, 80));
    end
  endtask

  task automatic wait_up();
    real start_ns = $realtime;
    while (layers[0].state != LINK_RUN || layers[1].state != LINK_RUN) begin
      #(10.0);
      if ($realtime - start_ns > 2000.0) begin
        fail($sformatf("link not up: %s %s", layers[0].state.name(), layers[1].state.name()));
        return;
      end
    end
  endtask

  initial begin
    real start_ns;
    link_layer layer;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    scoreboard::create();
    board.model.identity = 1'b1;
    check_crc();
    #(0.01);
    for (int p = 0; p < 2; p++) begin
      layers[p].peer_may_corrupt = 1'b1;
      layers[p].peer_may_lie = 1'b1;
      layers[p].router_released(0.0);
      layers[p].router_started = 1'b1;
    end
    #(5.0);
    rst_n = 1'b1;
    wait_up();
    traffic(0, 1);
    traffic(1, 0);
    traffic(4, 5);
    traffic(5, 4);
    #(1000.0);
    faults(5000.0);

    // stale acks right after a dropped word, once nothing else waits to be resent
    for (int p = 0; p < 2; p++) begin
      while ($realtime < layers[0].missed_until_ns || $realtime < layers[1].missed_until_ns)
        #(10.0);
      layers[p].stale_after_miss = 1'b1;
      #(400.0);
    end

    // partner resets with occupied buffers and stale acks after them
    sinks[1].hold = 1'b1;
    #(300.0);
    layers[0].reset_self();
    layers[0].stale_ack_words = 10;
    wait_up();
    #(300.0);
    sinks[1].hold = 1'b0;
    sinks[0].hold = 1'b1;
    #(300.0);
    layers[1].reset_self();
    wait_up();
    #(200.0);
    sinks[0].hold = 1'b0;
    #(500.0);

    // overlapping resets: one end again while the other is still in init, then the first twice
    layers[0].reset_self();
    #(3.0);
    layers[1].reset_self();
    wait_up();
    #(300.0);
    layers[1].reset_self();
    #(4.0);
    layers[1].reset_self();
    wait_up();
    faults(1500.0);

    // agents reset together in mid-traffic
    rst_n = 1'b0;
    board.core_reset_start($realtime);
    #(20.0);
    rst_n = 1'b1;
    board.core_reset_end($realtime);
    #(1000.0);

    for (int p = 0; p < NUM_PORTS; p++)
      if (sources[p] != null)
        sources[p].enabled = 1'b0;
    start_ns = $realtime;
    while (!settled() && $realtime - start_ns < 20000.0)
      #(50.0);
    if (!settled())
      fail($sformatf("loopback did not settle: %0d flits missing", board.missing()));
    board.final_check();
    board.summary();
    for (int p = 0; p < 2; p++) begin
      layer = layers[p];
      info($sformatf("partner %0d: %0d inits, %0d replays, %0d words corrupted, %0d dropped, %0d corrupted on receive, %0d stale acks",
                     p, layer.inits, layer.own_replays, layer.corrupted_sent, layer.dropped_sent, layer.rx_corrupted,
                     layer.stale_acks_sent));
      if (layer.own_replays == 0 || layer.corrupted_sent == 0 || layer.dropped_sent == 0 || layer.rx_corrupted == 0
          || layer.stale_acks_sent == 0)
        fail($sformatf("partner %0d missed a kind of fault, so a path went untested", p));
    end
    if (error_count == 0)
      $display("PASS loopback_tb seed %0d", seed);
    else
      $display("FAIL loopback_tb seed %0d: %s (%0d errors)", seed, first_error, error_count);
    $finish;
  end

  initial begin
    #(60000.0);
    $display("FAIL loopback_tb: watchdog");
    $finish;
  end

endmodule
