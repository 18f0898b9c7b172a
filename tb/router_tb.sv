// Self-checking top-level testbench of the router.
module router_tb;
  import router_pkg::*;
  import bench_pkg::*;
  import router_model::*;
  import scoreboard::*;
  import traffic_pkg::*;
  import link_layer_pkg::*;

  // SETTINGS
  string test_name = "random";
  int unsigned seed = 1;
  real core_period_ns = 0.8333;
  real watchdog_ns = 60000.0;

  // CLOCKS AND RESETS
  logic core_full_clk = 1'b0;
  logic core_half_clk = 1'b0;
  logic core_clk_sel = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  bit scan_clock_held = 1'b0;                      // scan_clk stopped low, as in functional use
  bit phy_on_scan_clock = 1'b0;                    // link partners send and sample on scan_clk
  logic phy_rx_clk[NUM_LINKS];
  logic phy_rx_rst_n[NUM_LINKS];
  logic phy_tx_full_clk[NUM_LINKS];
  logic phy_tx_half_clk[NUM_LINKS];
  logic phy_tx_clk_sel[NUM_LINKS];
  logic phy_tx_rst_n[NUM_LINKS];
  real rx_half_ns[NUM_LINKS];                      // half period of each recovered rx clock
  word_t phy_rx_word[NUM_LINKS];
  word_t phy_tx_word[NUM_LINKS];
  logic core_clk_out;
  logic cfg_clk_out;

  // Recovered clocks differ a little from the nominal rate, so that the crossings see drifting phases.
  localparam real RX_HALF_FULL_NS[NUM_LINKS] = '{0.500, 0.499, 0.501, 0.500};
  localparam real RX_PHASE_NS[NUM_LINKS] = '{0.13, 0.37, 0.61, 0.83};
  localparam real TX_PHASE_NS[NUM_LINKS] = '{0.05, 0.29, 0.71, 0.47};

  // HOME AGENTS AND AXI
  logic               ha_in_valid[2];
  flit_t              ha_in_flit[2];
  logic [NUM_VCS-1:0] ha_in_credit[2];
  logic               ha_in_ready[2];
  logic               ha_out_valid[2];
  flit_t              ha_out_flit[2];
  logic [NUM_VCS-1:0] ha_out_credit[2];
  logic               ha_out_ready[2];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  // DESIGN
  router dut (
    .core_full_clk    (core_full_clk),
    .core_half_clk    (core_half_clk),
    .core_clk_sel     (core_clk_sel),
    .core_rst_n       (core_rst_n),
    .core_clk_out     (core_clk_out),
    .phy0_rx_clk      (phy_rx_clk[0]),
    .phy0_rx_rst_n    (phy_rx_rst_n[0]),
    .phy0_rx_word     (phy_rx_word[0]),
    .phy0_tx_full_clk (phy_tx_full_clk[0]),
    .phy0_tx_half_clk (phy_tx_half_clk[0]),
    .phy0_tx_clk_sel  (phy_tx_clk_sel[0]),
    .phy0_tx_rst_n    (phy_tx_rst_n[0]),
    .phy0_tx_word     (phy_tx_word[0]),
    .phy1_rx_clk      (phy_rx_clk[1]),
    .phy1_rx_rst_n    (phy_rx_rst_n[1]),
    .phy1_rx_word     (phy_rx_word[1]),
    .phy1_tx_full_clk (phy_tx_full_clk[1]),
    .phy1_tx_half_clk (phy_tx_half_clk[1]),
    .phy1_tx_clk_sel  (phy_tx_clk_sel[1]),
    .phy1_tx_rst_n    (phy_tx_rst_n[1]),
    .phy1_tx_word     (phy_tx_word[1]),
    .phy2_rx_clk      (phy_rx_clk[2]),
    .phy2_rx_rst_n    (phy_rx_rst_n[2]),
    .phy2_rx_word     (phy_rx_word[2]),
    .phy2_tx_full_clk (phy_tx_full_clk[2]),
    .phy2_tx_half_clk (phy_tx_half_clk[2]),
    .phy2_tx_clk_sel  (phy_tx_clk_sel[2]),
    .phy2_tx_rst_n    (phy_tx_rst_n[2]),
    .phy2_tx_word     (phy_tx_word[2]),
    .phy3_rx_clk      (phy_rx_clk[3]),
    .phy3_rx_rst_n    (phy_rx_rst_n[3]),
    .phy3_rx_word     (phy_rx_word[3]),
    .phy3_tx_full_clk (phy_tx_full_clk[3]),
    .phy3_tx_half_clk (phy_tx_half_clk[3]),
    .phy3_tx_clk_sel  (phy_tx_clk_sel[3]),
    .phy3_tx_rst_n    (phy_tx_rst_n[3]),
    .phy3_tx_word     (phy_tx_word[3]),
    .ha0_in_valid     (ha_in_valid[0]),
    .ha0_in_flit      (ha_in_flit[0]),
    .ha0_in_credit    (ha_in_credit[0]),
    .ha0_in_ready     (ha_in_ready[0]),
    .ha0_out_valid    (ha_out_valid[0]),
    .ha0_out_flit     (ha_out_flit[0]),
    .ha0_out_credit   (ha_out_credit[0]),
    .ha0_out_ready    (ha_out_ready[0]),
    .ha1_in_valid     (ha_in_valid[1]),
    .ha1_in_flit      (ha_in_flit[1]),
    .ha1_in_credit    (ha_in_credit[1]),
    .ha1_in_ready     (ha_in_ready[1]),
    .ha1_out_valid    (ha_out_valid[1]),
    .ha1_out_flit     (ha_out_flit[1]),
    .ha1_out_credit   (ha_out_credit[1]),
    .ha1_out_ready    (ha_out_ready[1]),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_clk_out      (cfg_clk_out),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // LINK PARTNERS, HOME AGENTS, AXI MASTER
  for (genvar n = 0; n < NUM_LINKS; n++) begin : link
    link_partner #(.PORT(n)) u_partner (
      .tx_clk      (phy_rx_clk[n]),
      .tx_word     (phy_rx_word[n]),
      .rx_full_clk (phy_tx_full_clk[n]),
      .rx_half_clk (phy_tx_half_clk[n]),
      .rx_half     (phy_tx_clk_sel[n]),
      .rx_word     (phy_tx_word[n])
    );
  end

  home_agent #(.AGENT(0)) u_agent0 (
    .clk        (core_clk_out),
    .rst_n      (core_rst_n),
    .in_valid   (ha_in_valid[0]),
    .in_flit    (ha_in_flit[0]),
    .in_credit  (ha_in_credit[0]),
    .in_ready   (ha_in_ready[0]),
    .out_valid  (ha_out_valid[0]),
    .out_flit   (ha_out_flit[0]),
    .out_credit (ha_out_credit[0]),
    .out_ready  (ha_out_ready[0])
  );

  home_agent #(.AGENT(1)) u_agent1 (
    .clk        (core_clk_out),
    .rst_n      (core_rst_n),
    .in_valid   (ha_in_valid[1]),
    .in_flit    (ha_in_flit[1]),
    .in_credit  (ha_in_credit[1]),
    .in_ready   (ha_in_ready[1]),
    .out_valid  (ha_out_valid[1]),
    .out_flit   (ha_out_flit[1]),
    .out_credit (ha_out_credit[1]),
    .out_ready  (ha_out_ready[1])
  );

  axi_master u_axi (
    .clk     (cfg_clk_out),
    .rst_n   (cfg_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // CLOCK GENERATION
  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_full_clk = !core_full_clk;
      if (core_full_clk)
        core_half_clk = !core_half_clk;
    end
  endtask

  // In scan mode every link domain of the router runs on scan_clk, so the
  // partners follow scan_clk as well and each word is taken exactly once.
  // A clock that follows scan_clk also wakes when the partners leave it,
  // because scan_clk may have stopped by then.
  task automatic run_rx_clock(int link_index);
    #(RX_PHASE_NS[link_index]);
    forever begin
      if (phy_on_scan_clock) begin
        @(scan_clk, phy_on_scan_clock);
        phy_rx_clk[link_index] = scan_clk;
      end
      else begin
        #(rx_half_ns[link_index]);
        phy_rx_clk[link_index] = !phy_rx_clk[link_index];
      end
    end
  endtask

  // The PHY's half-rate transmit clock is divided from its full-rate one.
  task automatic run_tx_clock(int link_index);
    #(TX_PHASE_NS[link_index]);
    forever begin
      bit following = phy_on_scan_clock;
      if (following)
        @(scan_clk, phy_on_scan_clock);
      else
        #(0.5);
      if (!following || scan_clk !== phy_tx_full_clk[link_index]) begin
        phy_tx_full_clk[link_index] = !phy_tx_full_clk[link_index];
        if (phy_tx_full_clk[link_index])
          phy_tx_half_clk[link_index] = !phy_tx_half_clk[link_index];
      end
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #(5.0);
      scan_clk = !scan_clk && !scan_clock_held;
    end
  endtask

  // PORT CHECKS
  // Resets are synchronized in each domain, so the checks start a few cycles into a reset.
  // scan_mode holds every synchronized reset inactive.
  int cfg_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(negedge cfg_clk_out) begin
    cfg_reset_cycles = (cfg_rst_n || scan_mode) ? 0 : cfg_reset_cycles + 1;
    if ((cfg_reset_cycles > 3 || core_reset_cycles > 8)
        && (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1))
      fail("an AXI ready output is high during a reset");
  end

  always @(negedge core_clk_out) begin
    core_reset_cycles = (core_rst_n || scan_mode) ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 4 && (ha_in_ready[0] === 1'b1 || ha_in_ready[1] === 1'b1))
      fail("ha_in_ready is high during a core reset");
  end

  // A tx side must stop sending once its own reset pin has passed the
  // synchronizer: two edges, the reset acting on the third and the word
  // register on the fourth, and one edge more for a late first stage. The
  // partner then counts any good word as sent in reset, until the pin rises.
  localparam int TX_RESET_EDGES = 5;
  localparam int TX_MUX_SETTLE_CYCLES = 10;         // of the slower PHY clock, from any power-up state
  localparam int POWER_UP_EDGES = TX_RESET_EDGES;
  int domains_reset = 0;                           // clocks that have run through the power-up reset

  for (genvar n = 0; n < NUM_LINKS; n++) begin : tx_reset_watch
    always @(negedge phy_tx_rst_n[n]) begin
      for (int k = 0; k < TX_RESET_EDGES && !phy_tx_rst_n[n]; k++)
        if (phy_tx_clk_sel[n])
          @(posedge phy_tx_half_clk[n]);
        else
          @(posedge phy_tx_full_clk[n]);
      if (!phy_tx_rst_n[n] && !scan_mode)
        layers[n].router_in_reset = 1'b1;
    end

    always @(posedge phy_tx_rst_n[n])
      layers[n].router_in_reset = 1'b0;

    // From power-up the word register holds its first value until the tx
    // reset has passed the synchronizer. Before that the tx clock mux may
    // pass no edge, or merge pulses of both clocks, until its enables settle.
    initial begin
      repeat (TX_MUX_SETTLE_CYCLES) @(posedge phy_tx_half_clk[n]);
      for (int k = 0; k < TX_RESET_EDGES; k++)
        if (phy_tx_clk_sel[n])
          @(posedge phy_tx_half_clk[n]);
        else
          @(posedge phy_tx_full_clk[n]);
      layers[n].router_started = 1'b1;
      domains_reset++;
    end

    initial begin
      repeat (POWER_UP_EDGES) @(posedge phy_rx_clk[n]);
      domains_reset++;
    end
  end

  // DESIGN ASSERTIONS
  // Every register powers up at random, the reset synchronizers included, so
  // an assertion guarded by its reset can run before the pins have reached
  // it. The assertions are off from time zero and armed once every clock has
  // run long enough for the power-up reset to act in its domain.
  initial
    $assertoff;

  initial begin
    repeat (POWER_UP_EDGES) @(posedge core_clk_out);
    domains_reset++;
  end

  initial begin
    repeat (POWER_UP_EDGES) @(posedge cfg_clk_out);
    domains_reset++;
  end

  initial begin
    wait (domains_reset == 2 + 2 * NUM_LINKS);
    $asserton;
  end

  // CLOCK EDGES
  // Recent rising edges of the core clock and of each link's rx and tx clocks,
  // from which the latency run places each header's pipeline cycles.
  localparam int EDGE_RING = 512;
  localparam int CORE_EDGES = 0;
  localparam real SAME_EDGE_NS = 0.0005;

  real edge_ns[1 + 2 * NUM_LINKS][EDGE_RING];
  longint edge_count[1 + 2 * NUM_LINKS] = '{default: 0};

  function automatic int rx_edges(int link_index);
    return 1 + link_index;
  endfunction

  function automatic int tx_edges(int link_index);
    return 1 + NUM_LINKS + link_index;
  endfunction

  function automatic void note_edge(int clock);
    edge_ns[clock][edge_count[clock] % EDGE_RING] = $realtime;
    edge_count[clock]++;
  endfunction

  always @(posedge core_clk_out)
    note_edge(CORE_EDGES);

  for (genvar n = 0; n < NUM_LINKS; n++) begin : edges
    always @(posedge phy_rx_clk[n])
      note_edge(rx_edges(n));
    always @(posedge phy_tx_full_clk[n])
      note_edge(tx_edges(n));
  end

  function automatic real edge_time(int clock, longint index);
    return edge_ns[clock][index % EDGE_RING];
  endfunction

  // Index of the first edge after a time, or -1 when it is not in the ring.
  function automatic longint edge_after(int clock, real at_ns);
    longint index = edge_count[clock] - 1;
    if (index < 0 || edge_time(clock, index) <= at_ns)
      return -1;
    while (index > edge_count[clock] - EDGE_RING + 1 && edge_time(clock, index - 1) > at_ns)
      index--;
    return index > edge_count[clock] - EDGE_RING + 1 ? index : -1;
  endfunction

  // Index of the last edge at or before a time, or -1.
  function automatic longint edge_before(int clock, real at_ns);
    longint index = edge_after(clock, at_ns);
    if (index < 0)
      return edge_count[clock] > 0 && edge_time(clock, edge_count[clock] - 1) <= at_ns ? edge_count[clock] - 1 : -1;
    return index - 1;
  endfunction

  function automatic bit core_edge_near(real at_ns);
    longint index = edge_before(CORE_EDGES, at_ns + SAME_EDGE_NS);
    return index >= 0 && at_ns - edge_time(CORE_EDGES, index) < SAME_EDGE_NS;
  endfunction

  // REGISTER ACCESS
  function automatic logic [15:0] block_address(int port, int offset);
    return 16'(32'h1000 * (port + 1) + offset);
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hf, input logic [1:0] expected = 2'b00);
    logic [1:0] response;
    bit done;
    bit modeled = 1'b0;
    if (strobe == 4'hf)
      modeled = board.model.note_write(address, data, $realtime);
    u_axi.write_strobe(address, data, strobe, response, done);
    if (!done)
      return;
    if (response !== expected)
      fail($sformatf("AXI write of %h to %h answered %b, expected %b", data, address, response, expected));
    if (modeled)
      board.model.note_write_done(address, $realtime, response === 2'b00);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, output real issued_ns,
                          input bit at_once = 1'b0);
    logic [1:0] response;
    bit done;
    issued_ns = $realtime;
    u_axi.read_access(address, data, response, done, at_once);
    if (done && response !== 2'b00)
      fail($sformatf("AXI read of %h answered %b", address, response));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input bit at_once = 1'b0);
    logic [31:0] data;
    real issued_ns;
    reg_read(address, data, issued_ns, at_once);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // A register of the model, read back against every value it may hold.
  task automatic reg_expect_model(input logic [15:0] address);
    logic [31:0] data;
    logic [31:0] found[$];
    real issued_ns;
    register_history history = board.model.register_at(address);
    reg_read(address, data, issued_ns);
    history.possible(issued_ns, $realtime, found);
    if (!(data inside {found}))
      fail($sformatf("register %h reads %h, expected one of %p", address, data, found));
  endtask

  // ROUTE TABLES
  // Traffic uses destinations of meta groups 0 and 1 with local ids 0 to 3.
  // With META at 0 these read local entries 0 to 3 and meta entry 17, and
  // with META at 1 meta entry 16 and the same local entries.
  int table_entries[$] = '{0, 1, 2, 3, 16, 17};
  int dest_nodes[$] = '{9'h000, 9'h001, 9'h002, 9'h003, 9'h010, 9'h011, 9'h012, 9'h013};

  task automatic write_tables();
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (table_entries[k])
        reg_write(block_address(p, 4 * table_entries[k]), random32() & 32'hff_ffff);
  endtask

  // TRAFFIC
  function automatic void traffic(int port, int targets[$], int vcs[$], int min_length = 1, int max_length = 8,
                                  int min_age = 0, int max_age = 0, int bad_dir_percent = 0, int depth = 8);
    flit_source source = sources[port];
    source.targets = targets;
    source.vcs = vcs;
    source.dests = dest_nodes;
    source.min_length = min_length;
    source.max_length = max_length;
    source.min_age = min_age;
    source.max_age = max_age;
    source.bad_dir_percent = bad_dir_percent;
    source.depth = depth;
    source.enabled = 1'b1;
  endfunction

  function automatic void random_traffic(int max_length = 8, int bad_dir_percent = 0);
    for (int p = 0; p < NUM_PORTS; p++)
      traffic(p, '{0, 1, 2, 3, 4, 5}, '{0, 1, 2, 3}, 1, max_length, 0, 255, bad_dir_percent);
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < NUM_PORTS; p++)
      sources[p].enabled = 1'b0;
  endfunction

  function automatic void release_holds();
    for (int p = 0; p < NUM_PORTS; p++)
      sinks[p].hold = 1'b0;
    u_agent0.offline = 1'b0;
    u_agent1.offline = 1'b0;
    u_agent0.gap = 0;
    u_agent1.gap = 0;
  endfunction

  function automatic bit links_up();
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].state != LINK_RUN)
        return 1'b0;
    return ha_in_ready[0] === 1'b1 && ha_in_ready[1] === 1'b1;
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < NUM_PORTS; p++)
      if (sources[p].backlog() != 0)
        return 1'b0;
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].state != LINK_RUN || layers[n].outstanding() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit credits_home();
    for (int p = 0; p < NUM_PORTS; p++)
      if (sources[p].outstanding() != 0 || !sinks[p].empty())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_links_up(real timeout_ns);
    real start_ns = $realtime;
    while (!links_up()) begin
      #(10.0);
      if ($realtime - start_ns > timeout_ns) begin
        string states = "";
        for (int n = 0; n < NUM_LINKS; n++)
          states = {states, $sformatf(" link %0d %s", n, layers[n].state.name())};
        fail($sformatf("links or home agent ports not up after %0.0f ns:%s, ha_in_ready %b %b",
                       timeout_ns, states, ha_in_ready[0], ha_in_ready[1]));
        finish_run();
      end
    end
  endtask

  task automatic wait_reinit(int index, int inits_seen, real timeout_ns = 3000.0);
    real start_ns = $realtime;
    while (layers[index].inits <= inits_seen) begin
      #(10.0);
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("link %0d did not start link init within %0.0f ns of its reset", index, timeout_ns));
        finish_run();
      end
    end
    wait_links_up(timeout_ns);
  endtask

  // Waits until the stream has settled: every flit sent, delivered or lost where
  // allowed, and every credit back.
  task automatic drain(real timeout_ns = 15000.0);
    real start_ns = $realtime;
    stop_traffic();
    release_holds();
    while (!(all_sent() && board.missing() == 0)) begin
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("traffic did not drain in %0.0f ns: %0d flits still expected, %0d waiting at sources",
                       timeout_ns, board.missing(), total_backlog()));
        return;
      end
      #(50.0);
    end
    #(300.0);
    start_ns = $realtime;
    while (!credits_home() && $realtime - start_ns < 3000.0)
      #(50.0);
    for (int p = 0; p < NUM_PORTS; p++)
      if (sources[p].outstanding() != 0)
        fail($sformatf("input port %0d: %p credits never returned", p, sources[p].used));
  endtask

  function automatic int total_backlog();
    int count = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      count += sources[p].backlog();
    return count;
  endfunction

  task automatic quiesce(real timeout_ns = 10000.0);
    real start_ns = $realtime;
    stop_traffic();
    while (!(all_sent() && board.missing() == 0) && $realtime - start_ns < timeout_ns)
      #(50.0);
    if (!(all_sent() && board.missing() == 0))
      fail($sformatf("traffic did not quiesce in %0.0f ns", timeout_ns));
    #(200.0);
  endtask

  // RESETS
  task automatic release_all_resets();
    #(20.0);
    cfg_rst_n = 1'b1;
    #(0.37);
    for (int n = 0; n < NUM_LINKS; n++) begin
      phy_rx_rst_n[n] = 1'b1;
      phy_tx_rst_n[n] = 1'b1;
    end
    #(0.21);
    core_rst_n = 1'b1;
    for (int n = 0; n < NUM_LINKS; n++)
      layers[n].router_released($realtime + 40.0);
  endtask

  task automatic reset_link(int index, bit rx_side, real hold_ns);
    layers[index].router_reset($realtime);
    if (rx_side)
      phy_rx_rst_n[index] = 1'b0;
    else
      phy_tx_rst_n[index] = 1'b0;
    #(20.0);
    layers[index].router_in_reset = 1'b1;
    #(hold_ns);
    layers[index].router_in_reset = 1'b0;
    if (rx_side)
      phy_rx_rst_n[index] = 1'b1;
    else
      phy_tx_rst_n[index] = 1'b1;
    layers[index].router_released($realtime + 40.0);
  endtask

  real core_reset_assert_ns = 0.0;
  real core_reset_release_ns = 0.0;

  task automatic core_reset_begin();
    core_reset_assert_ns = $realtime;
    core_rst_n = 1'b0;
    board.core_reset_start(core_reset_assert_ns);
    for (int n = 0; n < NUM_LINKS; n++)
      layers[n].router_reset(core_reset_assert_ns);
  endtask

  task automatic core_reset_end();
    core_reset_release_ns = $realtime;
    core_rst_n = 1'b1;
    board.core_reset_end(core_reset_release_ns);
    board.model.core_reset(core_reset_assert_ns, core_reset_release_ns + 20.0);
    for (int p = 0; p < NUM_PORTS; p++)
      board.model.bad_dir[p] = 0;
    for (int n = 0; n < NUM_LINKS; n++)
      layers[n].router_released(core_reset_release_ns + 60.0);
  endtask

  // COUNTER CHECKS
  task automatic check_bad_dir();
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(block_address(p, 12'h210), board.model.bad_dir[p] & 32'hffff);
  endtask

  // A tail made by the router that a receiver then dropped headless has no
  // known source, so each such tail widens every link's bound by one.
  task automatic check_truncated();
    int slack = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      slack += board.headless_truncated[p];
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] value;
      real issued_ns;
      reg_read(block_address(p, 12'h214), value, issued_ns);
      if (int'(value) < board.truncated_count[p] || int'(value) > board.truncated_count[p] + slack)
        fail($sformatf("TRUNCATED of port %0d reads %0d, expected %0d (up to %0d more)",
                       p, value, board.truncated_count[p], slack));
    end
  endtask

  task automatic check_clean_link_counters();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int offset = 12'h200; offset <= 12'h20c; offset += 4)
        reg_expect(block_address(p, offset), 0);
  endtask

  // END OF RUN
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    board.final_check();
    for (int p = 0; p < NUM_PORTS; p++)
      if (sinks[p].any_open())
        fail($sformatf("receiver of port %0d still holds an open packet", p));
    board.summary();
    for (int n = 0; n < NUM_LINKS; n++)
      info($sformatf("link %0d: %0d inits, %0d words corrupted, %0d router replays, %0d own replays, %0d router epochs checked",
                     n, layers[n].inits, layers[n].corrupted_sent, layers[n].router_rewinds, layers[n].own_replays,
                     layers[n].router_epoch_checks));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors in all)", first_error, error_count);
    $finish;
  endtask

  // TESTS
  task automatic bring_up();
    release_all_resets();
    wait_links_up(4000.0);
    reg_expect(REG_ID, ID_VALUE);
    write_tables();
  endtask

  // Permutation traffic at line rate: each source sends to its own destination.
  task automatic test_workload();
    int target[NUM_PORTS] = '{1, 2, 3, 4, 5, 0};
    int delivered_start[NUM_PORTS];
    longint source_start[NUM_PORTS];
    longint target_start[NUM_PORTS];
    real start_ns;
    real lowest = 100.0;
    bring_up();
    for (int p = 0; p < NUM_PORTS; p++)
      traffic(p, '{target[p]}, '{0, 1, 2, 3}, 1, 8, 0, 0, 0, 16);
    #(1500.0);

    start_ns = $realtime;
    for (int p = 0; p < NUM_PORTS; p++) begin
      delivered_start[p] = board.delivered_count[p];
      source_start[p] = send_cycles(p);
      target_start[p] = receive_cycles(p);
    end
    #(4000.0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      int port_out = target[p];
      longint offered = send_cycles(p) - source_start[p];
      longint capacity = receive_cycles(port_out) - target_start[port_out];
      real rate;
      if (capacity < offered)
        offered = capacity;
      rate = 100.0 * real'(board.delivered_count[port_out] - delivered_start[port_out]) / real'(offered);
      info($sformatf("output %0d: %0d flits delivered of %0d offered from input %0d, %0.2f%%",
                     port_out, board.delivered_count[port_out] - delivered_start[port_out], offered, p, rate));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE port_rate_pct %0.2f", lowest);
    $display("FIGURE measure_start_ns %0.1f", start_ns);
    $display("FIGURE measure_end_ns %0.1f", $realtime);
    drain();
  endtask

  // word or flit slots so far
  function automatic longint send_cycles(int port);
    if (port < NUM_LINKS)
      return layers[port].tx_cycle;
    return port == NUM_LINKS ? u_agent0.cycle : u_agent1.cycle;
  endfunction

  function automatic longint receive_cycles(int port);
    if (port < NUM_LINKS)
      return layers[port].rx_cycle;
    return port == NUM_LINKS ? u_agent0.cycle : u_agent1.cycle;
  endfunction

  // Random packets from every source to every output on every VC.
  task automatic test_random();
    int drops;
    bring_up();
    random_traffic(8, 2);
    #(1500.0);

    // one-flit packets on a single VC with one-cycle gaps, against a mixed stream
    traffic(4, '{5, 1}, '{2}, 1, 1);
    traffic(5, '{4, 3}, '{1}, 1, 1);
    u_agent0.gap = 1;
    u_agent1.gap = 1;
    #(600.0);
    u_agent1.gap = 2;
    #(400.0);
    u_agent0.gap = 0;
    u_agent1.gap = 0;
    random_traffic(8, 2);

    // receivers that stop draining for a while
    repeat (8) begin
      int port = random_below(NUM_PORTS);
      sinks[port].hold = 1'b1;
      #(random_range(100, 300));
      sinks[port].hold = 1'b0;
      #(random_range(50, 150));
    end
    drain();
    check_bad_dir();
    check_clean_link_counters();

    // home-agent ready drops
    if ($value$plusargs("drops=%d", drops)) begin
      for (int h = 0; h < 2; h++)
        ready_drops_at(h, drops);
      drain();
    end
  endtask

  // CRC errors, dropped words and stale acks on every link, each kind in turn.
  task automatic inject_faults(real duration_ns);
    real end_ns = $realtime + duration_ns;
    int step = 0;
    while ($realtime < end_ns) begin
      link_layer layer = layers[step % NUM_LINKS];
      case ((step / NUM_LINKS) % 5)
        0: begin
          layer.corrupt_kinds = random_range(1, 7);
          layer.corrupt_words = random_range(1, 6);
        end
        1:
          layer.drop_words = random_range(1, 3);
        2: begin
          layer.rx_corrupt_kinds = random_range(1, 7);
          layer.rx_corrupt_words = random_range(1, 6);
        end
        3: begin
          layer.corrupt_kinds = KIND_FLIT | KIND_CREDIT | KIND_IDLE;
          layer.corrupt_words = random_range(10, 30);
        end
        default:
          // Stale acks follow a dropped word at once, while the router's window is still short.
          if ($realtime > layer.missed_until_ns && layer.rx_corrupt_words == 0)
            layer.stale_after_miss = 1'b1;
      endcase
      step++;
      #(random_range(20, 80));
    end
  endtask

  task automatic set_rate(bit half);
    core_clk_sel = half;
    for (int n = 0; n < NUM_LINKS; n++)
      set_link_rate(n, half);
  endtask

  task automatic set_link_rate(int index, bit half);
    phy_tx_clk_sel[index] = half;
    rx_half_ns[index] = half ? 2.0 * RX_HALF_FULL_NS[index] : RX_HALF_FULL_NS[index];
    layers[index].sampling_unsure = 1'b1;
    fork
      begin
        #(60.0);
        layers[index].sampling_unsure = 1'b0;
      end
    join_none
  endtask

  task automatic test_crc();
    int replays = 0;
    int corrupted = 0;
    int stale = 0;
    bring_up();
    random_traffic(8);
    #(300.0);
    inject_faults(2500.0);
    quiesce();

    // An error burst at half rate, where the core is slower than a full-rate word.
    set_rate(1'b1);
    #(400.0);
    random_traffic(8);
    inject_faults(2000.0);
    quiesce();
    set_rate(1'b0);
    #(200.0);
    drain();

    for (int n = 0; n < NUM_LINKS; n++) begin
      layer_counts(n);
      replays += layers[n].router_rewinds;
      corrupted += layers[n].corrupted_sent;
      stale += layers[n].stale_acks_sent;
    end
    if (replays == 0 || corrupted == 0 || stale == 0)
      fail($sformatf("the run caused %0d router replays, %0d corrupted words and %0d stale acks; each must be nonzero",
                     replays, corrupted, stale));
  endtask

  task automatic layer_counts(int n);
    link_layer layer = layers[n];
    reg_expect(block_address(n, 12'h200), layer.corrupted_sent & 32'hffff);
    reg_expect(block_address(n, 12'h204), layer.seq_errors_caused & 32'hffff);
    reg_expect(block_address(n, 12'h208), 0);
    reg_expect(block_address(n, 12'h20c), layer.router_rewinds & 32'hffff);
  endtask

  // A core reset in mid-traffic with an AXI read accepted and waiting on a home-agent table,
  // then one with no packet open anywhere.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int first_before[2];
    int inits_before[NUM_LINKS];
    int tails_before;
    int delivered_before;
    bring_up();
    reg_write(block_address(0, 12'h108), 1);
    reg_write(block_address(3, 12'h110), 1);
    random_traffic(8, 2);
    #(1200.0);

    // Agent 1 sends one-flit packets every cycle to agent 0 alone, so a table
    // access waits for its credits to run out. No other input sends to agent 0,
    // and agent 1 first waits until its input buffer is empty, so that it still
    // holds enough credits when the core reset acts.
    for (int p = 0; p < NUM_PORTS - 1; p++)
      traffic(p, '{0, 1, 2, 3, 5}, '{0, 1, 2, 3}, 1, 8, 0, 255);
    sources[5].enabled = 1'b0;
    for (int k = 0; k < 40 && sources[5].outstanding() > 0; k++)
      #(25.0);
    traffic(5, '{4}, '{0, 1, 2, 3}, 1, 1);
    #(200.0);
    fork
      u_axi.read_access(block_address(5, 0), data, response, done);
      begin
        wait (u_axi.reading);
        while (u_axi.read_accepted_ns < 0.0 && u_axi.reading)
          @(negedge cfg_clk_out);
        @(negedge cfg_clk_out);
        @(negedge cfg_clk_out);
        if (!u_axi.reading)
          fail("the table read finished before the core reset, so SLVERR was not tested");
        if (sources[5].outstanding() > CREDIT_SLOTS - 16)
          fail($sformatf("agent 1 has only %0d credits left, so the table read may be answered before the core reset acts",
                         CREDIT_SLOTS - sources[5].outstanding()));
        for (int n = 0; n < NUM_LINKS; n++)
          inits_before[n] = layers[n].inits;
        expect_empty_snapshots();
        core_reset_begin();
      end
    join
    if (!done)
      fail("the read accepted before the core reset got no answer");
    else if (response !== 2'b10)
      fail($sformatf("the read accepted before the core reset was answered %b, expected SLVERR", response));

    // The agents send in the first cycle that their ready is high.
    @(negedge core_clk_out);
    @(negedge core_clk_out);
    random_traffic(8, 2);
    sources[4].top_up();
    sources[5].top_up();
    first_before[0] = u_agent0.first_after_ready;
    first_before[1] = u_agent1.first_after_ready;
    #(30 * core_period_ns);
    @(negedge cfg_clk_out);
    core_reset_end();
    tails_before = router_tails();
    reg_expect(REG_ID, ID_VALUE, 1'b1);
    for (int n = 0; n < NUM_LINKS; n++)
      wait_reinit(n, inits_before[n], 4000.0);
    check_snapshots_taken();
    #(50.0);
    if (u_agent0.first_after_ready == first_before[0] || u_agent1.first_after_ready == first_before[1])
      fail("a home agent did not send in the first cycle of ready after the core reset");

    // RESERVED and META return to their reset values, tables keep theirs.
    reg_expect(REG_RESERVED, RESERVED_DEFAULT);
    reg_expect(block_address(0, 12'h108), 0);
    reg_expect(block_address(3, 12'h110), 0);
    reg_expect_model(block_address(2, 4 * 17));
    reg_expect_model(block_address(5, 0));
    #(1500.0);
    drain();
    check_bad_dir();
    check_no_tails(tails_before);

    // A core reset with every link idle and no packet open, and a read offered
    // in the cycle in which core_rst_n falls. A read taken before the core
    // leaves reset is answered SLVERR, and one taken after it OKAY.
    quiesce();
    for (int p = 0; p < NUM_PORTS; p++)
      if (sinks[p].any_open())
        fail($sformatf("receiver of port %0d holds an open packet before the quiet core reset", p));
    for (int n = 0; n < NUM_LINKS; n++)
      inits_before[n] = layers[n].inits;
    expect_empty_snapshots();
    delivered_before = total_delivered();
    @(negedge cfg_clk_out);
    fork
      u_axi.read_access(REG_ID, data, response, done, 1'b1);
      begin
        core_reset_begin();
        #(30 * core_period_ns);
        @(negedge cfg_clk_out);
        core_reset_end();
      end
    join
    info($sformatf("a read offered as core_rst_n fell was taken at %0.3f ns and answered %b",
                   u_axi.read_accepted_ns, response));
    if (!done)
      fail("a read offered as core_rst_n fell got no answer");
    else if (u_axi.read_accepted_ns < core_reset_release_ns && response !== 2'b10)
      fail($sformatf("a read taken during the core reset was answered %b, expected SLVERR", response));
    else if (u_axi.read_accepted_ns > core_reset_release_ns && (response !== 2'b00 || data !== ID_VALUE))
      fail($sformatf("a read taken after the core reset was answered %b with %h", response, data));
    tails_before = router_tails();
    for (int n = 0; n < NUM_LINKS; n++)
      wait_reinit(n, inits_before[n], 4000.0);
    check_snapshots_taken();
    #(500.0);
    if (total_delivered() != delivered_before)
      fail($sformatf("%0d flits left the router after a core reset with no traffic",
                     total_delivered() - delivered_before));
    check_no_tails(tails_before);
    random_traffic(8, 2);
    #(800.0);
    drain();
    check_bad_dir();
    check_no_tails(tails_before);
    split_write_at_core_reset();
  endtask

  // A write whose address is taken before a core reset and whose data comes
  // after it is answered SLVERR and changes nothing.
  task automatic split_write_at_core_reset();
    logic [15:0] entry = block_address(2, 4 * 45);
    logic [1:0] response;
    bit done;
    int inits_before[NUM_LINKS];
    reg_write(entry, 24'h13579b);
    for (int n = 0; n < NUM_LINKS; n++)
      inits_before[n] = layers[n].inits;
    expect_empty_snapshots();
    u_axi.data_delay = 40;
    fork
      u_axi.write_strobe(entry, 24'h2468ac, 4'hf, response, done);
      begin
        wait (u_axi.writing);
        while (u_axi.address_taken_ns < 0.0 && u_axi.writing)
          @(negedge cfg_clk_out);
        core_reset_begin();
        #(30 * core_period_ns);
        @(negedge cfg_clk_out);
        core_reset_end();
      end
    join
    u_axi.data_delay = 0;
    if (!done || response !== 2'b10)
      fail($sformatf("a write split by a core reset was answered %b (done %b), expected SLVERR", response, done));
    for (int n = 0; n < NUM_LINKS; n++)
      wait_reinit(n, inits_before[n], 4000.0);
    check_snapshots_taken();
    reg_expect(entry, 24'h13579b);
  endtask

  function automatic int total_delivered();
    int count = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      count += board.delivered_count[p];
    return count;
  endfunction

  // Truncated tails made by the router so far, delivered or dropped headless.
  function automatic int router_tails();
    int count = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      count += board.truncated_count[p] + board.headless_truncated[p];
    return count;
  endfunction

  // A core reset empties every input buffer, so the links' snapshots are zero.
  function automatic void expect_empty_snapshots();
    for (int n = 0; n < NUM_LINKS; n++) begin
      layers[n].expect_snapshot = 1'b1;
      layers[n].expected_snapshot = '0;
    end
  endfunction

  function automatic void check_snapshots_taken();
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].expect_snapshot)
        fail($sformatf("link %0d came up after the core reset without a snapshot from the router", n));
  endfunction

  // No packet is open inside the router after a core reset, so no input may
  // make a truncated tail and every TRUNCATED counter stays at zero.
  task automatic check_no_tails(int tails_before);
    if (router_tails() != tails_before)
      fail($sformatf("the router made %0d truncated tails after a core reset", router_tails() - tails_before));
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(block_address(p, 12'h214), 0);
  endtask

  // SCAN MODE
  // Every reset pin is low from time zero. The functional clocks clear every
  // domain, then scan_mode rises with the pins still low. Every clock root must
  // follow scan_clk, and every domain must work as if out of reset: the agent
  // ports become ready, registers take writes, each link comes up and carries
  // flits, and the error counters count. Lowering scan_mode must put every
  // domain back into reset.
  task automatic check_scan_resets();
    real limit_ns = 9000.0;
    bit finished = 1'b0;
    fork
      begin
        scan_phase();
        finished = 1'b1;
      end
      begin
        #(limit_ns);
        if (!finished) begin
          fail($sformatf("scan mode checks did not finish within %0.0f ns", limit_ns));
          finish_run();
        end
      end
    join_any
  endtask

  task automatic scan_phase();
    real start_ns;
    #(40.0);
    @(negedge scan_clk);
    scan_mode = 1'b1;
    u_axi.scan_mode = 1'b1;
    phy_on_scan_clock = 1'b1;
    for (int n = 0; n < NUM_LINKS; n++)
      layers[n].router_in_reset = 1'b0;
    check_scan_periods();

    // core and cfg resets
    start_ns = $realtime;
    while (!(ha_in_ready[0] === 1'b1 && ha_in_ready[1] === 1'b1) && $realtime - start_ns < 200.0)
      @(negedge core_clk_out);
    if (!(ha_in_ready[0] === 1'b1 && ha_in_ready[1] === 1'b1))
      fail($sformatf("in scan mode with core_rst_n low, ha_in_ready is %b %b after 20 scan cycles",
                     ha_in_ready[0], ha_in_ready[1]));
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_RESERVED, 9);
    reg_expect(REG_RESERVED, 9);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(block_address(p, 12'h100 + 4 * NUM_LINKS), p + 1);
      reg_expect(block_address(p, 12'h100 + 4 * NUM_LINKS), p + 1);
    end

    // link resets
    start_ns = $realtime;
    while (!scan_links_up() && $realtime - start_ns < 2000.0)
      #(10.0);
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].state != LINK_RUN)
        fail($sformatf("in scan mode with phy%0d_rx_rst_n and phy%0d_tx_rst_n low, link %0d is in %s after 2000 ns",
                       n, n, n, layers[n].state.name()));
    reg_expect(REG_STATUS, 32'h0000_000f);

    // One three-flit packet on each link, whose first flit word the far
    // partner ignores, so that the router resends it after its retry timeout.
    // Two idle words of each partner fail the CRC.
    for (int n = 0; n < NUM_LINKS; n++)
      reg_write(block_address(n, 0), random32() & 32'hff_ffff);
    for (int n = 0; n < NUM_LINKS; n++) begin
      layers[n].corrupt_kinds = KIND_IDLE;
      layers[n].corrupt_words = 2;
      layers[n].rx_corrupt_kinds = KIND_FLIT;
      layers[n].rx_corrupt_words = 1;
      sources[n].add_packet(0, (n + 1) % NUM_LINKS, 3, dest_nodes[0], 0);
    end
    start_ns = $realtime;
    while (!(all_sent() && board.missing() == 0 && credits_home()) && $realtime - start_ns < 4000.0)
      #(50.0);
    if (!(all_sent() && board.missing() == 0 && credits_home()))
      fail($sformatf("in scan mode %0d flits were not delivered within 4000 ns", board.missing()));
    for (int n = 0; n < NUM_LINKS; n++) begin
      if (layers[n].corrupted_sent != 2 || layers[n].router_rewinds != 1)
        fail($sformatf("link %0d: the bench corrupted %0d words and saw %0d replays in scan mode, expected 2 and 1",
                       n, layers[n].corrupted_sent, layers[n].router_rewinds));
      reg_expect(block_address(n, 12'h200), layers[n].corrupted_sent);
      reg_expect(block_address(n, 12'h20c), layers[n].router_rewinds);
    end

    // The partners keep their state and their record of the router's epoch,
    // and scan_clk stops low before scan_mode falls.
    @(negedge scan_clk);
    scan_clock_held = 1'b1;
    #(2.0);
    scan_mode = 1'b0;
    u_axi.scan_mode = 1'b0;
    phy_on_scan_clock = 1'b0;
    board.model.core_reset($realtime, $realtime + 20.0);
    for (int n = 0; n < NUM_LINKS; n++) begin
      layers[n].router_reset($realtime);
      layers[n].router_quiet_until_ns = FOREVER_NS;
    end
    #(40.0);
    for (int h = 0; h < 2; h++)
      if (ha_in_ready[h] !== 1'b0)
        fail($sformatf("ha%0d_in_ready is %b after scan mode fell with core_rst_n low", h, ha_in_ready[h]));
    for (int n = 0; n < NUM_LINKS; n++) begin
      if (phy_tx_word[n] !== '0)
        fail($sformatf("link %0d sends words after scan mode fell with its reset pins low", n));
      layers[n].router_in_reset = 1'b1;
    end
  endtask

  // Both forwarded clock roots run at the scan_clk period.
  task automatic check_scan_periods();
    real core_edges[3];
    real cfg_edges[3];
    fork
      for (int k = 0; k < 3; k++) begin
        @(posedge core_clk_out);
        core_edges[k] = $realtime;
      end
      for (int k = 0; k < 3; k++) begin
        @(posedge cfg_clk_out);
        cfg_edges[k] = $realtime;
      end
    join
    if (core_edges[2] - core_edges[1] < 9.99 || core_edges[2] - core_edges[1] > 10.01)
      fail($sformatf("in scan mode core_clk_out has a period of %0.3f ns, expected the 10 ns of scan_clk",
                     core_edges[2] - core_edges[1]));
    if (cfg_edges[2] - cfg_edges[1] < 9.99 || cfg_edges[2] - cfg_edges[1] > 10.01)
      fail($sformatf("in scan mode cfg_clk_out has a period of %0.3f ns, expected the 10 ns of scan_clk",
                     cfg_edges[2] - cfg_edges[1]));
  endtask

  function automatic bit scan_links_up();
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].state != LINK_RUN)
        return 1'b0;
    return 1'b1;
  endfunction

  // The scan_epoch phase from power-up, then a cfg reset with a read and then
  // a write in flight, and accesses in the first cycle after.
  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    logic [15:0] entry_x = block_address(0, 4 * 40);
    logic [15:0] entry_y = block_address(0, 4 * 41);
    logic [15:0] entry_z = block_address(1, 4 * 42);
    test_scan_epoch();
    reg_write(entry_x, 24'h5a5a5a);
    reg_write(entry_y, 24'h0f1e2d);
    reg_write(entry_z, 24'h654321);
    random_traffic(8);
    #(1000.0);

    fork
      u_axi.read_access(entry_x, data, response, done);
      begin
        wait (u_axi.reading);
        while (u_axi.read_accepted_ns < 0.0 && u_axi.reading)
          @(negedge cfg_clk_out);
        cfg_rst_n = 1'b0;
      end
    join
    #(24 * core_period_ns);
    @(negedge cfg_clk_out);
    cfg_rst_n = 1'b1;
    reg_expect(entry_y, 24'h0f1e2d, 1'b1);
    reg_expect(REG_ID, ID_VALUE);
    #(500.0);

    // a write accepted just before a cfg reset may or may not have been done
    void'(board.model.note_write(entry_z, 24'h123456, $realtime));
    fork
      u_axi.write_strobe(entry_z, 24'h123456, 4'hf, response, done);
      begin
        wait (u_axi.writing);
        while (u_axi.write_accepted_ns < 0.0 && u_axi.writing)
          @(negedge cfg_clk_out);
        cfg_rst_n = 1'b0;
      end
    join
    #(20 * core_period_ns);
    @(negedge cfg_clk_out);
    cfg_rst_n = 1'b1;
    reg_expect_model(entry_z);

    // a write and a read pending together: the write goes first
    void'(board.model.note_write(entry_x, 24'hc0ffee, $realtime));
    fork
      u_axi.write_strobe(entry_x, 24'hc0ffee, 4'hf, response, done);
      reg_expect(entry_x, 24'hc0ffee);
    join
    board.model.note_write_done(entry_x, $realtime, 1'b1);
    #(1000.0);
    drain();
  endtask

  // Scan mode from power-up, in which the partners keep their state and their
  // record of the router's epoch as scan_mode falls. The reset that every link
  // domain takes then must step the router's epoch, which each partner checks
  // on the first init word that follows the router's all-zero words. Traffic
  // after the bring-up must leave every link counter at zero.
  task automatic test_scan_epoch();
    int inits[NUM_LINKS];
    int checks[NUM_LINKS];
    check_scan_resets();
    for (int n = 0; n < NUM_LINKS; n++) begin
      inits[n] = layers[n].inits;
      checks[n] = layers[n].router_epoch_checks;
    end
    release_in_order();
    for (int n = 0; n < NUM_LINKS; n++)
      wait_reinit(n, inits[n], 4000.0);
    for (int n = 0; n < NUM_LINKS; n++)
      if (layers[n].router_epoch_checks == checks[n])
        fail($sformatf("link %0d came up after scan mode, but its partner saw no reset of the router's link layer before",
                       n));
    random_traffic(8);
    #(1500.0);
    drain();
    check_clean_link_counters();
  endtask

  // Bring-up in the order of the integration notes: cfg and core, then every
  // TABLE and META register, and the links last. The reset that followed scan
  // mode has set RESERVED and the META registers written in scan mode to their
  // reset values.
  task automatic release_in_order();
    #(20.0);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_RESERVED, RESERVED_DEFAULT);
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(block_address(p, 12'h100 + 4 * NUM_LINKS), 0);
    write_tables();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int o = 0; o < NUM_PORTS; o++)
        reg_write(block_address(p, 12'h100 + 4 * o), 0);
    for (int n = 0; n < NUM_LINKS; n++) begin
      phy_rx_rst_n[n] = 1'b1;
      phy_tx_rst_n[n] = 1'b1;
      layers[n].router_released($realtime + 40.0);
    end
  endtask

  // Shared setup of the link reset tests: traffic stopped and every receiver empty.
  task automatic settle_before_reset();
    bring_up();
    random_traffic(8);
    #(1000.0);
    quiesce();
  endtask

  // Link 1 is reset from its rx pin while both ends hold 20 flits on VC0 and 4 on VC1,
  // with a packet open on VC0 each way. Then link 2's partner resets itself with a
  // full buffer and sends stale acks. Last, every partner repeats its INIT in RUN
  // and then resets itself. The powerup_epoch phase follows on the links left in RUN.
  task automatic test_reset_rx();
    int inits;
    int cut_key;
    int tails_before;
    settle_before_reset();
    u_agent1.offline = 1'b1;
    sinks[1].hold = 1'b1;
    #(50.0);
    for (int k = 0; k < 3; k++) begin
      sources[1].add_packet(0, 5, 8, dest_nodes[k], 0);
      sources[4].add_packet(0, 1, 8, dest_nodes[k], 0);
    end
    sources[1].add_packet(1, 5, 4, dest_nodes[3], 0);
    sources[4].add_packet(1, 1, 4, dest_nodes[3], 0);
    sources[1].budget[0] = 20;
    sources[4].budget[0] = 20;
    #(600.0);
    if (sinks[1].occupancy[0] != 20 || sinks[1].occupancy[1] != 4)
      fail($sformatf("link 1 partner holds %p before the reset, expected 20 and 4", sinks[1].occupancy));

    // The last flit into link 1's input before the reset is the header of a
    // VC2 packet, and the one-flit packets ahead of it leave a header in every
    // rx FIFO entry. The tail that closes VC2 must still be a plain truncated tail.
    for (int k = 0; k < 2 * RX_FIFO_DEPTH; k++)
      sources[1].add_packet(3, 0, 1, dest_nodes[k % 8], 0);
    #(400.0);
    cut_key = key_of(1, 2, sources[1].serial[2]);
    sources[1].add_packet(2, 5, 8, dest_nodes[5], 0);
    sources[1].budget[2] = 1;
    #(100.0);
    tails_before = board.truncated_count[1];
    layers[1].expect_snapshot = 1'b1;
    layers[1].expected_snapshot = 32'h0002_0415;
    traffic(0, '{0, 2, 3, 4}, '{0, 1, 2, 3});
    traffic(2, '{0, 2, 3, 4}, '{0, 1, 2, 3});
    traffic(3, '{0, 2, 3, 4}, '{0, 1, 2, 3});
    inits = layers[1].inits;
    reset_link(1, 1'b1, 30.0);
    wait_reinit(1, inits);
    if (layers[1].expect_snapshot)
      fail("link 1 came up without a snapshot from the router");

    // The rest of the cut packets follow, and a new packet behind them on VC2.
    // Agent 0 then fills link 1's partner to the credit limit.
    sources[1].budget[0] = -1;
    sources[1].budget[2] = -1;
    sources[4].budget[0] = -1;
    sources[1].add_packet(2, 5, 5, dest_nodes[6], 0);
    for (int k = 0; k < 15; k++)
      sources[4].add_packet(0, 1, 8, dest_nodes[k % 8], 0);
    wait_stable(1, 400.0, 4000.0);
    if (sinks[1].occupancy[0] != RESERVED_DEFAULT + CREDIT_SLOTS - NUM_VCS * RESERVED_DEFAULT || sinks[1].occupancy[1] != 4)
      fail($sformatf("link 1 partner filled to %p after the reload, expected %0d and 4", sinks[1].occupancy,
                     RESERVED_DEFAULT + CREDIT_SLOTS - NUM_VCS * RESERVED_DEFAULT));
    sinks[1].hold = 1'b0;
    u_agent1.offline = 1'b0;
    #(300.0);
    if (!board.entries.exists(cut_key) || board.entries[cut_key].delivered_ns < 0.0)
      fail("the header of the packet cut on link 1 VC2 was not delivered");
    if (board.truncated_count[1] - tails_before != 2)
      fail($sformatf("link 1's input closed %0d packets with a truncated tail at its reset, expected 2 (VC0 and VC2)",
                     board.truncated_count[1] - tails_before));
    random_traffic(8);
    #(800.0);

    sinks[2].hold = 1'b1;
    #(300.0);
    layers[2].reset_self();
    layers[2].stale_ack_words = 24;
    layers[2].stale_after_miss = 1'b1;
    #(150.0);
    sinks[2].hold = 1'b0;
    #(600.0);

    for (int n = 0; n < NUM_LINKS; n++)
      check_stale_init(n);
    for (int n = 0; n < NUM_LINKS; n++)
      if (n != 2)
        partner_reset(n);
    partner_resets_in_init(0);
    drain();
    check_truncated();
    test_powerup_epoch();
  endtask

  // The partner resets itself again while the router is still in link init,
  // first while the router sends DONE and then while it sends DONE_ACK. The
  // partner ignores the router's words meanwhile, so that the router stays in
  // each step until the new INIT arrives.
  task automatic partner_resets_in_init(int index);
    link_layer layer = layers[index];
    real start_ns;

    // INIT, DONE, then a new INIT, which the router must echo in its DONE
    layer.rx_corrupt_kinds = KIND_IDLE;
    layer.rx_corrupt_words = 10000;
    layer.reset_self();
    wait_router_sends(index, CTRL_DONE, layer.link_epoch);
    layer.reset_self();
    wait_router_sends(index, CTRL_DONE, layer.link_epoch);
    layer.rx_corrupt_words = 0;
    wait_links_up(3000.0);

    // DONE_ACK, then a new INIT
    reset_link(index, 1'b1, 30.0);
    start_ns = $realtime;
    while (layer.state != LINK_SNAPSHOT && $realtime - start_ns < 3000.0)
      #(1.0);
    layer.rx_corrupt_kinds = KIND_IDLE;
    layer.rx_corrupt_words = 10000;
    wait_router_sends(index, CTRL_DONE_ACK, layer.link_epoch);
    layer.reset_self();
    wait_router_sends(index, CTRL_DONE, layer.link_epoch);
    layer.rx_corrupt_words = 0;
    wait_links_up(3000.0);
    #(200.0);
  endtask

  // A control word from the router that echoes the partner's epoch.
  task automatic wait_router_sends(int index, logic [5:0] code, logic [7:0] echo);
    real start_ns = $realtime;
    word_t word = phy_tx_word[index];
    while (!(word_crc_good(word) && !word_sequenced(word) && word_seq(word) == int'(code) && word[47:40] == echo)
           && $realtime - start_ns < 3000.0) begin
      #(1.0);
      word = phy_tx_word[index];
    end
    if ($realtime - start_ns >= 3000.0)
      fail($sformatf("link %0d: the router sent no control word %0d with echo %0d within 3000 ns", index, code, echo));
  endtask

  // An INIT that repeats the epoch that the router recorded changes nothing.
  task automatic check_stale_init(int index);
    int inits = layers[index].inits;
    int words = layers[index].router_init_words;
    layers[index].repeat_init_words = 16;
    #(300.0);
    if (layers[index].inits != inits || layers[index].router_init_words != words || layers[index].state != LINK_RUN)
      fail($sformatf("link %0d: INIT words that repeat the recorded epoch made the router send %0d init words",
                     index, layers[index].router_init_words - words));
  endtask

  // The partner resets its own link layer in RUN. The router must answer with
  // init words of its own and bring the link up again.
  task automatic partner_reset(int index);
    real reset_ns = $realtime;
    layers[index].reset_self();
    while (layers[index].router_init_ns < reset_ns && $realtime - reset_ns < 1000.0)
      #(10.0);
    if (layers[index].router_init_ns < reset_ns)
      fail($sformatf("link %0d: the router sent no INIT or DONE word within 1000 ns of its partner's new INIT", index));
    wait_links_up(3000.0);
    #(200.0);
  endtask

  // A partner powers up behind a link in RUN. It sends all-zero words and then
  // INIT words that repeat the epoch which the router recorded, as a random
  // power-up value does once in 256. The zero words clear that record, so the
  // router must take the INIT and bring the link up again. One link powers up
  // while the others carry traffic, then two links at once.
  task automatic test_powerup_epoch();
    int first = random_below(NUM_LINKS);
    int others[$];
    int targets[$];
    int pick;
    for (int n = 0; n < NUM_LINKS; n++)
      if (n != first)
        others.push_back(n);
    targets = others;
    targets.push_back(NUM_LINKS);
    targets.push_back(NUM_LINKS + 1);
    foreach (targets[k])
      traffic(targets[k], targets, '{0, 1, 2, 3});
    #(300.0);
    power_up_partners('{first});
    #(300.0);
    drain();
    random_traffic(8);
    #(600.0);
    drain();

    pick = random_below(others.size());
    power_up_partners('{others[pick], others[(pick + 1) % others.size()]});
    random_traffic(8);
    #(600.0);
    drain();
  endtask

  // Every link named powers up its partner at once. The router counts each
  // all-zero word as a CRC error.
  task automatic power_up_partners(int links[$]);
    logic [31:0] errors[$];
    int words[$];
    real start_ns;
    real issued_ns;
    bit waiting;
    foreach (links[k]) begin
      logic [31:0] value;
      if (layers[links[k]].state != LINK_RUN)
        fail($sformatf("link %0d is not in RUN before its partner powers up", links[k]));
      reg_read(block_address(links[k], 12'h200), value, issued_ns);
      errors.push_back(value);
      words.push_back(random_range(50, 400));
    end
    foreach (links[k]) begin
      link_layer layer = layers[links[k]];
      info($sformatf("link %0d partner powers up: %0d all-zero words, then INIT with the recorded epoch %0d",
                     links[k], words[k], layer.link_epoch));
      layer.power_up(words[k], layer.link_epoch);
    end

    // the router answers each INIT with init words of its own
    start_ns = $realtime;
    do begin
      #(10.0);
      waiting = 1'b0;
      foreach (links[k])
        waiting |= layers[links[k]].reset_words > 0 || layers[links[k]].router_init_ns < start_ns;
    end while (waiting && $realtime - start_ns < 2000.0);
    foreach (links[k])
      if (layers[links[k]].router_init_ns < start_ns)
        fail($sformatf("link %0d: the router ignored the INIT that followed %0d all-zero words, whose epoch %0d it had recorded",
                       links[k], words[k], layers[links[k]].link_epoch));
    wait_links_up(3000.0);

    foreach (links[k]) begin
      logic [31:0] value;
      reg_read(block_address(links[k], 12'h200), value, issued_ns);
      if (value[15:0] != 16'(errors[k] + words[k]))
        fail($sformatf("link %0d: CRC_ERRORS went from %0d to %0d over %0d all-zero words", links[k],
                       errors[k], value, words[k]));
    end
  endtask

  task automatic wait_stable(int port, real quiet_ns, real timeout_ns);
    real start_ns = $realtime;
    real changed_ns = $realtime;
    int last = sinks[port].received;
    while ($realtime - changed_ns < quiet_ns && $realtime - start_ns < timeout_ns) begin
      #(20.0);
      if (sinks[port].received != last) begin
        last = sinks[port].received;
        changed_ns = $realtime;
      end
    end
  endtask

  // Links 2 and 0 are reset from their tx pins with the router's input buffers full and
  // packets open on several VCs, and link 2's partner full as well. Link 0's input then
  // holds a truncated tail in each of its TRUNC_SLOTS, so every slot is in use.
  task automatic test_reset_tx();
    logic [31:0] expected;
    int received;
    int inits[NUM_LINKS];
    int filled[2] = '{2, 0};
    settle_before_reset();
    u_agent0.offline = 1'b1;
    sinks[2].hold = 1'b1;
    #(50.0);
    for (int v = 0; v < NUM_VCS; v++)
      for (int k = 0; k < 16; k++) begin
        sources[2].add_packet(v, 4, 8, dest_nodes[k % 8], 0);
        sources[5].add_packet(v, 2, 8, dest_nodes[k % 8], 0);
        sources[0].add_packet(v, 4, 8, dest_nodes[k % 8], 0);
      end
    wait_stable(2, 400.0, 4000.0);
    #(300.0);
    if (sinks[2].total() != CREDIT_SLOTS || sources[2].outstanding() != CREDIT_SLOTS)
      fail($sformatf("before the reset link 2 partner holds %0d flits and has %0d outstanding, expected %0d each",
                     sinks[2].total(), sources[2].outstanding(), CREDIT_SLOTS));
    if (sources[0].outstanding() != CREDIT_SLOTS)
      fail($sformatf("before the reset link 0 partner has %0d flits outstanding, expected %0d",
                     sources[0].outstanding(), CREDIT_SLOTS));
    foreach (filled[k]) begin
      int n = filled[k];
      expected = '0;
      for (int v = 0; v < NUM_VCS; v++)
        expected[8 * v +: 8] = 8'(sources[n].used[v] + (sources[n].mid_packet(v) ? 1 : 0));
      layers[n].expect_snapshot = 1'b1;
      layers[n].expected_snapshot = expected;
      inits[n] = layers[n].inits;
    end
    if (layers[0].expected_snapshot != {NUM_VCS{8'(CREDIT_SLOTS / NUM_VCS + 1)}})
      fail($sformatf("link 0 input holds %h before the reset, expected %0d flits and an open packet on every VC",
                     layers[0].expected_snapshot, CREDIT_SLOTS / NUM_VCS));
    fork
      reset_link(2, 1'b0, 30.0);
      begin
        #(7.0);
        reset_link(0, 1'b0, 30.0);
      end
    join
    foreach (filled[k]) begin
      wait_reinit(filled[k], inits[filled[k]]);
      if (layers[filled[k]].expect_snapshot)
        fail($sformatf("link %0d came up without a snapshot from the router", filled[k]));
    end

    // Both counts stand at or over the limit, so nothing may move until the buffers drain.
    received = sinks[2].received;
    #(300.0);
    if (sinks[2].received != received)
      fail($sformatf("router sent %0d flits to link 2 with no credit after the reload", sinks[2].received - received));
    sinks[2].hold = 1'b0;
    u_agent0.offline = 1'b0;
    #(1000.0);
    random_traffic(8);
    #(800.0);
    drain();
    check_truncated();
  endtask

  // Register access, including route tables under full traffic on every input.
  task automatic test_regs();
    real bound_ns;
    logic [15:0] unmapped[8] = '{16'h000c, 16'h0100, 16'h10c0, 16'h1118, 16'h1218, 16'h1400, 16'h7000, 16'hf000};
    release_all_resets();
    wait_links_up(4000.0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_RESERVED, RESERVED_DEFAULT);
    reg_expect(REG_STATUS, 32'h0000_000f);

    // two meta groups: outputs 1, 3 and 5 lead to group 1
    table_entries = '{0, 1, 2, 3, 16, 17, 18};
    dest_nodes = '{9'h000, 9'h001, 9'h002, 9'h003, 9'h010, 9'h011, 9'h012, 9'h013, 9'h020, 9'h023};
    write_tables();
    for (int p = 0; p < NUM_PORTS; p++)
      for (int o = 1; o < NUM_PORTS; o += 2)
        reg_write(block_address(p, 12'h100 + 4 * o), 1);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int o = 0; o < NUM_PORTS; o++)
        reg_expect_model(block_address(p, 12'h100 + 4 * o));

    // Links carry a permutation, and the agents swap one-flit packets, a lookup every cycle.
    for (int n = 0; n < NUM_LINKS; n++)
      traffic(n, '{(n + 1) % NUM_LINKS}, '{0, 1, 2, 3}, 1, 8, 0, 0, 3);
    traffic(4, '{5}, '{0, 1, 2, 3}, 1, 1, 0, 0, 3, 16);
    traffic(5, '{4}, '{0, 1, 2, 3}, 1, 1, 0, 0, 3, 16);
    #(500.0);

    // An access to an agent's table waits at most IB_SLOTS cycles for a cycle with no lookup.
    bound_ns = (IB_SLOTS + 32) * core_period_ns + 32 * 2.0 * core_period_ns;
    u_axi.max_latency_ns = 0.0;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 4; k++) begin
        int entry = table_entries[random_below(table_entries.size())];
        reg_write(block_address(p, 4 * entry), random32() & 32'hff_ffff);
        reg_expect_model(block_address(p, 4 * entry));
      end
    reg_write(block_address(0, 12'h104), 2);
    reg_write(block_address(5, 12'h100), 2);
    #(200.0);
    reg_write(block_address(0, 12'h104), 1);
    reg_write(block_address(5, 12'h100), 0);
    info($sformatf("longest AXI access under traffic %0.1f ns, bound %0.1f ns", u_axi.max_latency_ns, bound_ns));
    if (u_axi.max_latency_ns > bound_ns)
      fail($sformatf("an AXI access took %0.1f ns under traffic, over the bound of %0.1f ns",
                     u_axi.max_latency_ns, bound_ns));

    // RESERVED under traffic, and a write and a read of it together
    for (int p = 0; p < NUM_PORTS; p++)
      sinks[p].shape_check = 1'b0;
    reg_write(REG_RESERVED, 2);
    reg_expect(REG_RESERVED, 2);
    #(300.0);
    void'(board.model.note_write(REG_RESERVED, 7, $realtime));
    fork
      begin
        logic [1:0] response;
        bit done;
        u_axi.write_strobe(REG_RESERVED, 7, 4'hf, response, done);
      end
      reg_expect(REG_RESERVED, 7);
    join
    board.model.note_write_done(REG_RESERVED, $realtime, 1'b1);
    #(300.0);
    reg_write(REG_RESERVED, 0);
    reg_expect(REG_RESERVED, 1);
    #(300.0);
    reg_write(REG_RESERVED, RESERVED_DEFAULT);

    // write address and data in every order, back to back
    check_write_orders();

    // strobes, read-only and unmapped addresses, with responses held off
    u_axi.response_wait = 3;
    reg_write(block_address(2, 4 * 3), 32'h00ab_cdef, 4'b0111, 2'b10);
    reg_expect_model(block_address(2, 4 * 3));
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(16'h0010, 32'hffff_ffff);
    foreach (unmapped[k])
      reg_expect(unmapped[k], 0);
    u_axi.response_wait = 0;
    for (int p = NUM_LINKS; p < NUM_PORTS; p++)
      for (int offset = 12'h200; offset <= 12'h20c; offset += 4)
        reg_expect(block_address(p, offset), 0);

    // histogram of a held input (top quarter) and of an idle one
    quiesce();
    u_agent0.offline = 1'b1;
    #(50.0);
    // one VC fills its reserve and the whole pool, in packets of eight flits
    for (int k = 0; k < (CREDIT_SLOTS - (NUM_VCS - 1) * RESERVED_DEFAULT) / 8; k++)
      sources[2].add_packet(0, 4, 8, dest_nodes[k % 8], 0);
    while (sources[2].backlog() > 0)
      #(20.0);
    #(300.0);
    check_histogram(2, 3);
    check_histogram(3, 0);
    check_histogram(NUM_LINKS, 0);
    u_agent0.offline = 1'b0;
    drain();
    check_bad_dir();
    check_clean_link_counters();
    check_truncated();
  endtask

  // Twenty-four writes to spare table entries of every block, with the
  // address ahead of its data, behind it or in the same cycle, after the last
  // response or back to back. Every write must land once, at its own address.
  task automatic check_write_orders();
    int leads[8] = '{0, 4, 0, 1, 7, 0, 0, 2};     // cycles before the address
    int lags[8] = '{4, 0, 0, 6, 2, 0, 3, 0};      // cycles before the data
    bit early[8] = '{0, 0, 0, 0, 0, 1, 1, 1};     // offered before the last response
    logic [15:0] addresses[$];
    logic [31:0] data[$];
    int address_delays[$];
    int data_delays[$];
    bit back_to_back[$];
    for (int k = 0; k < 24; k++) begin
      addresses.push_back(block_address(k % NUM_PORTS, 4 * (32 + k / NUM_PORTS)));
      data.push_back(32'h00a0_0000 | (k << 8) | random_below(256));
      address_delays.push_back(leads[k % 8]);
      data_delays.push_back(lags[k % 8]);
      back_to_back.push_back(early[k % 8]);
      void'(board.model.note_write(addresses[k], data[k], $realtime));
    end
    u_axi.write_stream(addresses, data, address_delays, data_delays, back_to_back);
    foreach (addresses[k])
      board.model.note_write_done(addresses[k], $realtime, 1'b1);
    if (u_axi.stream_responses != addresses.size())
      fail($sformatf("AXI write stream got %0d responses for %0d writes", u_axi.stream_responses, addresses.size()));
    foreach (addresses[k])
      reg_expect(addresses[k], data[k]);
  endtask

  // HIST_CLEAR, then the four bins, which count every cycle in between in one bin.
  task automatic check_histogram(int port, int bin);
    logic [31:0] value[4];
    longint before_clear;
    longint after_clear;
    longint before_read;
    longint after_read;
    longint sum = 0;
    real issued_ns;
    before_clear = u_agent0.cycle;
    reg_write(block_address(port, 12'h310), 1);
    after_clear = u_agent0.cycle;
    #(200.0);
    before_read = u_agent0.cycle;
    for (int b = 0; b < 4; b++)
      reg_read(block_address(port, 12'h300 + 4 * b), value[b], issued_ns);
    after_read = u_agent0.cycle;
    for (int b = 0; b < 4; b++) begin
      sum += value[b];
      if (b != bin && value[b] != 0)
        fail($sformatf("HIST[%0d] of port %0d reads %0d, expected 0", b, port, value[b]));
    end
    if (sum < before_read - after_clear - 2 || sum > after_read - before_clear + 2)
      fail($sformatf("histogram of port %0d counts %0d cycles, expected %0d to %0d",
                     port, sum, before_read - after_clear - 2, after_read - before_clear + 2));
  endtask

  // Contention by age, with back-to-back grants from near and far inputs, a starved header,
  // headers near saturation and the ageing rate of every input, then the starve phase.
  task automatic test_age();
    int key;
    int handovers;
    int taken[NUM_PORTS];
    longint offered;
    real elapsed_cycles;
    int age;
    bring_up();

    // One-flit packets to agent 0 from link 0 (west end, age 100) on VCs 0 and 1, and
    // from link 3 (east end, age 10) and agent 1 (centre, age 50) on VCs 2 and 3. No
    // other input needs link 0's VCs, so no reservation stands in its way and the
    // oldest wins every time it asks.
    traffic(0, '{4}, '{0, 1}, 1, 1, 100, 100);
    traffic(3, '{4}, '{2, 3}, 1, 1, 10, 10);
    traffic(5, '{4}, '{2, 3}, 1, 1, 50, 50);
    #(500.0);
    measure_at_agent0(0, 1000.0, taken, offered, handovers);
    info($sformatf("home agent 0 took %0d flits from link 0 (of %0d word slots), %0d from agent 1 and %0d from link 3",
                   taken[0], offered, taken[5], taken[3]));
    if (real'(taken[0]) < 0.95 * real'(offered))
      fail($sformatf("link 0 headers of age 100 got %0d of %0d word slots at agent 0", taken[0], offered));

    // Agent 1 moves to every VC, where its refused headers also reserve link 0's VCs.
    // Being older than link 3, it reserves and wins more often.
    traffic(5, '{4}, '{0, 1, 2, 3}, 1, 1, 50, 50);
    #(200.0);
    measure_at_agent0(0, 1000.0, taken, offered, handovers);
    info($sformatf("home agent 0 took %0d flits from link 0, %0d from agent 1 and %0d from link 3; %0d handovers",
                   taken[0], taken[5], taken[3], handovers));
    if (taken[5] <= taken[3])
      fail($sformatf("agent 1 headers of age 50 got %0d grants, link 3 headers of age 10 got %0d", taken[5], taken[3]));
    if (handovers < 100)
      fail($sformatf("only %0d back-to-back grants from different inputs", handovers));
    quiesce();

    // Agent 1 streams one-flit packets of age 20 on VC0; a header of age 0 waits on link 0, VC1.
    traffic(5, '{4}, '{0}, 1, 1, 20, 20, 0, 16);
    #(400.0);
    key = key_of(0, 1, sources[0].serial[1]);
    sources[0].add_packet(1, 4, 1, dest_nodes[0], 0);
    while (!board.entries.exists(key) || !board.entries[key].resolved)
      #(5.0);
    elapsed_cycles = (board.entries[key].delivered_ns - board.entries[key].sent_ns) / core_period_ns;
    age = flit_age(board.entries[key].delivered_flit);
    info($sformatf("starved header delivered after %0.0f core cycles with age %0d", elapsed_cycles, age));
    if (elapsed_cycles < 19 * AGE_TICK || elapsed_cycles > 22 * AGE_TICK + 64)
      fail($sformatf("starved header took %0.0f core cycles, expected %0d to %0d",
                     elapsed_cycles, 19 * AGE_TICK, 22 * AGE_TICK + 64));
    if (age < 20 || age > 22)
      fail($sformatf("starved header left with age %0d, expected 20 to 22", age));
    drain();

    // Link 3 (east end) sends one-flit packets of age 253 against link 0 at age 254, each
    // on VCs of its own, both faster than agent 0 takes them. Link 3's headers that keep
    // losing must age past 254 and win, so link 0 cannot have every word slot as it
    // would against a younger input.
    traffic(3, '{4}, '{0, 1}, 1, 1, 253, 253);
    traffic(0, '{4}, '{2, 3}, 1, 1, 254, 254);
    #(300.0);
    measure_at_agent0(0, 1500.0, taken, offered, handovers);
    info($sformatf("home agent 0 took %0d flits of age 254 from link 0 (of %0d word slots) and %0d of age 253 from link 3",
                   taken[0], offered, taken[3]));
    if (real'(taken[0]) > 0.97 * real'(offered))
      fail($sformatf("link 0 headers of age 254 got %0d of %0d word slots, so link 3 headers of age 253 never aged past them",
                     taken[0], offered));
    drain();
    check_age_rate();
    test_starve();
  endtask

  // Flits that agent 0 took from each input, word slots of one link and back-to-back
  // grants from different inputs, over a window.
  task automatic measure_at_agent0(int link, real window_ns, output int taken[NUM_PORTS], output longint offered,
                                   output int handovers);
    handovers = sinks[4].handovers;
    offered = layers[link].tx_cycle;
    for (int p = 0; p < NUM_PORTS; p++)
      taken[p] = board.delivered_from[p][4];
    #(window_ns);
    handovers = sinks[4].handovers - handovers;
    offered = layers[link].tx_cycle - offered;
    for (int p = 0; p < NUM_PORTS; p++)
      taken[p] = board.delivered_from[p][4] - taken[p];
  endtask

  // A one-flit packet from an input to agent 0, and its scoreboard key.
  task automatic timed_header(int port, int vc, int age, output int key);
    key = key_of(port, vc, sources[port].serial[vc]);
    sources[port].add_packet(vc, 4, 1, dest_nodes[port], age);
  endtask

  function automatic bit header_done(int key);
    return board.entries.exists(key) && board.entries[key].resolved;
  endfunction

  function automatic real header_cycles(int key);
    return (board.entries[key].delivered_ns - board.entries[key].sent_ns) / core_period_ns;
  endfunction

  // Ageing on every input. Each input first sends a header that meets no wait,
  // whose latency is the base. Then agent 0 goes offline and every input sends
  // three headers to it: one young, one of age 250 and one of age 255. The
  // young one must gain one step per AGE_TICK cycles of its extra wait, and the
  // old ones must leave at 255.
  task automatic check_age_rate();
    real hold_ns = 900.0;
    int jitter_cycles = 4;                         // crossing and grant phase, either way
    int key;
    int young[NUM_PORTS];
    int old[NUM_PORTS];
    int oldest[NUM_PORTS];
    real base[NUM_PORTS];
    real start_ns;
    bit all_done;

    // base latency of each input
    for (int p = 0; p < NUM_PORTS; p++) begin
      timed_header(p, 1, 0, key);
      start_ns = $realtime;
      while (!header_done(key) && $realtime - start_ns < 500.0)
        #(5.0);
      if (!header_done(key)) begin
        fail($sformatf("input %0d: a header to agent 0 was not delivered in 500 ns", p));
        return;
      end
      base[p] = header_cycles(key);
      #(20.0);
    end

    // headers held at agent 0
    u_agent0.offline = 1'b1;
    #(20.0);
    for (int p = 0; p < NUM_PORTS; p++) begin
      timed_header(p, 1, 10 * p, young[p]);
      timed_header(p, 2, 250, old[p]);
      timed_header(p, 3, 255, oldest[p]);
    end
    #(hold_ns);
    u_agent0.offline = 1'b0;
    start_ns = $realtime;
    do begin
      #(10.0);
      all_done = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++)
        all_done &= header_done(young[p]) && header_done(old[p]) && header_done(oldest[p]);
    end while (!all_done && $realtime - start_ns < 500.0);
    if (!all_done) begin
      fail("headers held at agent 0 were not all delivered 500 ns after it came back");
      return;
    end

    // ages on leaving
    for (int p = 0; p < NUM_PORTS; p++) begin
      real waited = header_cycles(young[p]) - base[p];
      int start_age = 10 * p;
      int lowest = start_age + int'($floor((waited - jitter_cycles) / AGE_TICK));
      int highest = start_age + int'($floor((waited + jitter_cycles) / AGE_TICK)) + 1;
      int got = flit_age(board.entries[young[p]].delivered_flit);
      info($sformatf("input %0d: header of age %0d waited %0.0f core cycles beyond the base of %0.0f and left with age %0d",
                     p, start_age, waited, base[p], got));
      if (got < lowest || got > highest)
        fail($sformatf("input %0d: header of age %0d left with age %0d after %0.0f extra core cycles, expected %0d to %0d",
                       p, start_age, got, waited, lowest, highest));
      got = flit_age(board.entries[old[p]].delivered_flit);
      if (got != 255)
        fail($sformatf("input %0d: header of age 250 left with age %0d after %0.0f core cycles, expected 255",
                       p, got, header_cycles(old[p])));
      got = flit_age(board.entries[oldest[p]].delivered_flit);
      if (got != 255)
        fail($sformatf("input %0d: header of age 255 left with age %0d after %0.0f core cycles, expected 255",
                       p, got, header_cycles(oldest[p])));
    end
    drain();
  endtask

  // STARVED LINK HEADER
  // Agents 0 and 1 stream four-flit packets of age 0 on VC0 to output 5, and
  // each refused header of theirs reserves the output VC while the other
  // agent's packet holds it. A lone header of age 0 from link 1 to the same
  // output VC must age past theirs, take the reservation and get through.
  //
  // Bound on its wait beyond the latency of the same header alone, in core
  // cycles. The agents' headers ask with age 0 or 1, so two AGE_TICK steps
  // make the link header older than any of them. Its next request comes within
  // four cycles and, refused, takes the reservation. The packet that holds the
  // output VC ends within four grants, or eight with one refusal, and the
  // header asks again within four cycles of the VC coming free. Four more
  // cover the clock crossings.
  localparam int STARVE_TRIALS = 4;
  localparam int STARVE_SLACK = 4 + 8 + 4 + 4;
  localparam int STARVE_GIVE_UP = 1000;            // core cycles

  task automatic test_starve();
    int bound = 2 * AGE_TICK + STARVE_SLACK;
    real base = 0.0;

    // the same header alone
    for (int k = 0; k < 3; k++) begin
      int key = key_of(1, 0, sources[1].serial[0]);
      real start_ns = $realtime;
      sources[1].add_packet(0, 5, 1, dest_nodes[k], 0);
      while (!header_done(key) && $realtime - start_ns < 500.0)
        #(2.0);
      if (!header_done(key)) begin
        fail("a lone header from link 1 to output 5 was not delivered in 500 ns");
        finish_run();
      end
      if (header_cycles(key) > base)
        base = header_cycles(key);
      #(20.0);
    end

    traffic(NUM_LINKS, '{5}, '{0}, 4, 4, 0, 0, 0, 16);
    traffic(NUM_LINKS + 1, '{5}, '{0}, 4, 4, 0, 0, 0, 16);
    #(300.0);
    for (int trial = 0; trial < STARVE_TRIALS; trial++) begin
      int key = key_of(1, 0, sources[1].serial[0]);
      int from_agent0 = board.delivered_from[NUM_LINKS][5];
      int from_agent1 = board.delivered_from[NUM_LINKS + 1][5];
      real start_ns;
      real waited;
      #(random_range(0, 255) * 0.13);
      sources[1].add_packet(0, 5, 1, dest_nodes[random_below(dest_nodes.size())], 0);
      start_ns = $realtime;
      while (!header_done(key) && $realtime - start_ns < STARVE_GIVE_UP * core_period_ns)
        #(2.0);
      if (!header_done(key)) begin
        fail($sformatf("the header of age 0 from link 1 was not granted output 5 VC0 in %0d core cycles while agents 0 and 1 streamed to it",
                       STARVE_GIVE_UP));
        sources[NUM_LINKS].enabled = 1'b0;
        sources[NUM_LINKS + 1].enabled = 1'b0;
        while (!header_done(key) && $realtime - start_ns < 10000.0)
          #(10.0);
        if (header_done(key))
          info($sformatf("with the agents stopped, the header from link 1 was delivered after %0.0f core cycles",
                         header_cycles(key)));
        traffic(NUM_LINKS, '{5}, '{0}, 4, 4, 0, 0, 0, 16);
        traffic(NUM_LINKS + 1, '{5}, '{0}, 4, 4, 0, 0, 0, 16);
        #(300.0);
        continue;
      end
      waited = header_cycles(key) - base;
      info($sformatf("header from link 1 waited %0.0f core cycles beyond the %0.0f of a lone header and left with age %0d",
                     waited, base, flit_age(board.entries[key].delivered_flit)));
      if (board.delivered_from[NUM_LINKS][5] == from_agent0 || board.delivered_from[NUM_LINKS + 1][5] == from_agent1)
        fail("agents 0 and 1 did not both deliver to output 5 while the link header waited, so it met no contention");
      if (waited > bound)
        fail($sformatf("the header of age 0 from link 1 waited %0.0f core cycles for output 5 VC0, over the bound of %0d",
                       waited, bound));
      #(random_range(50, 150));
    end
    drain();
  endtask

  // Rate switches of the core and of every link under traffic, with short link resets
  // during a core switch and at half link rate.
  task automatic test_rate();
    int inits;
    logic [31:0] drops;
    real issued_ns;
    bring_up();
    random_traffic(8);
    #(400.0);
    inits = layers[1].inits;
    fork
      switch_core(1'b1);
      begin
        #(2.0);
        pulse_link_reset(1, 1'b1, 20.0);
      end
    join
    wait_reinit(1, inits);
    #(400.0);
    set_link_rate(0, 1'b1);
    set_link_rate(2, 1'b1);
    reg_expect_model(block_address(1, 0));
    #(400.0);
    switch_core(1'b0);
    #(300.0);
    set_link_rate(1, 1'b1);
    set_link_rate(3, 1'b1);
    #(400.0);
    inits = layers[1].inits;
    pulse_link_reset(1, 1'b0, 20.0);
    wait_reinit(1, inits);
    switch_core(1'b1);
    #(300.0);
    set_link_rate(0, 1'b0);
    set_link_rate(2, 1'b0);
    #(400.0);
    switch_core(1'b0);
    set_link_rate(1, 1'b0);
    #(300.0);
    set_link_rate(3, 1'b0);
    #(300.0);
    set_rate(1'b1);
    #(400.0);
    set_rate(1'b0);
    #(400.0);
    drain();
    reg_expect(REG_STATUS, 32'h0000_000f);

    // A half-rate core behind a full-rate link fills the rx FIFO, which drops
    // words until the partner resends them.
    switch_core(1'b1);
    traffic(0, '{4}, '{0, 1, 2, 3});
    #(1000.0);
    stop_traffic();
    reg_read(block_address(0, 12'h208), drops, issued_ns);
    if (drops[15:0] == 0)
      fail("link 0 at full rate into a half-rate core: FIFO_DROPS stayed at 0");
    switch_core(1'b0);
    drain();
  endtask

  // A reset pin held low for only a little more than eight half-rate core cycles.
  task automatic pulse_link_reset(int index, bit rx_side, real low_ns);
    layers[index].router_reset($realtime);
    if (rx_side)
      phy_rx_rst_n[index] = 1'b0;
    else
      phy_tx_rst_n[index] = 1'b0;
    #(low_ns);
    if (rx_side)
      phy_rx_rst_n[index] = 1'b1;
    else
      phy_tx_rst_n[index] = 1'b1;
    layers[index].router_released($realtime + 40.0);
  endtask

  task automatic switch_core(bit half);
    logic [31:0] status = '0;
    real issued_ns;
    real start_ns = $realtime;
    core_clk_sel = half;
    do begin
      reg_read(REG_STATUS, status, issued_ns);
    end while (status[4] !== half && $realtime - start_ns < 300.0);
    if (status[4] !== half)
      fail($sformatf("STATUS bit 4 reads %b 300 ns after core_clk_sel went to %b", status[4], half));
  endtask

  // HOME-AGENT READY DROPS
  // Every link and the other agent stream to one agent, which lowers its output ready for 1, 2,
  // 3 or 10 cycles at random times, either once it holds no flit or as a reset of its receive
  // side. After some drops it stops draining, and the router must then fill it to exactly
  // HA_SLOTS.
  task automatic ready_drops_at(int agent, int drops);
    int port = NUM_LINKS + agent;
    int lengths[4] = '{1, 2, 3, 10};
    int resets = 0;
    int fills = 0;
    int late_before = agent_late_flits(agent);
    int lost_before = board.drop_lost[port];
    for (int p = 0; p < NUM_LINKS; p++)
      traffic(p, '{port}, '{0, 1, 2, 3}, 1, 8);
    traffic(NUM_PORTS - 1 - agent, '{port}, '{0, 1, 2, 3}, 1, 8);
    traffic(port, '{0, 1, 2, 3}, '{0, 1, 2, 3}, 1, 8);
    #(500.0);

    for (int k = 0; k < drops; k++) begin
      bit as_reset = chance(50);
      lower_ready(agent, lengths[k % 4], as_reset);
      resets += as_reset;
      if (chance(30)) begin
        fill_agent(port);
        fills++;
      end
      #(random_range(40, 250));
    end
    quiesce();

    // Count the losses after the quiesce, because a loss is known only once a later flit of
    // its stream arrives.
    info($sformatf("home agent %0d: %0d ready drops (%0d as resets), %0d flits lost at them, %0d taken and discarded after ready fell, %0d fills",
                   agent, drops, resets, board.drop_lost[port] - lost_before, agent_late_flits(agent) - late_before, fills));
    if (board.drop_lost[port] == lost_before)
      fail($sformatf("no flit to home agent %0d was lost at a ready drop", agent));
    if (agent_late_flits(agent) == late_before)
      fail($sformatf("no flit reached home agent %0d after its ready fell", agent));
  endtask

  // The agent lowers its ready at its next cycle, or once it holds no flit. Before a reset the
  // receiver often stops draining, so that the reset finds flits to discard.
  task automatic lower_ready(int agent, int cycles, bit as_reset);
    int port = NUM_LINKS + agent;
    int drops_before = agent_ready_drops(agent);
    real start_ns;
    if (as_reset && chance(50)) begin
      sinks[port].hold = 1'b1;
      #(random_range(10, 120));
    end
    if (agent == 0) begin
      u_agent0.low_as_reset = as_reset;
      u_agent0.low_request = cycles;
    end
    else begin
      u_agent1.low_as_reset = as_reset;
      u_agent1.low_request = cycles;
    end
    start_ns = $realtime;
    while (agent_ready_drops(agent) == drops_before && $realtime - start_ns < 2000.0)
      @(posedge core_clk_out);
    if (agent_ready_drops(agent) == drops_before) begin
      fail($sformatf("home agent %0d found no cycle to lower its ready in 2000 ns", agent));
      finish_run();
    end
    sinks[port].hold = 1'b0;
    while (ha_out_ready[agent] !== 1'b1)
      @(posedge core_clk_out);
  endtask

  // The receiver stops draining until the router has filled it. A router whose counts did not
  // restart at zero fills it past HA_SLOTS or short of it.
  task automatic fill_agent(int port);
    sinks[port].hold = 1'b1;
    wait_stable(port, 100.0, 2000.0);
    if (sinks[port].total() != HA_SLOTS)
      fail($sformatf("home agent port %0d filled to %0d flits after a ready drop, expected %0d",
                     port, sinks[port].total(), HA_SLOTS));
    sinks[port].hold = 1'b0;
  endtask

  function automatic int agent_ready_drops(int agent);
    return agent == 0 ? u_agent0.ready_drops : u_agent1.ready_drops;
  endfunction

  function automatic int agent_late_flits(int agent);
    return agent == 0 ? u_agent0.late_flits : u_agent1.late_flits;
  endfunction

  // HEADER LATENCY
  // One lone one-flit packet for every pair of input and output, counted in
  // core cycles from the start of the rx FIFO read to the end of the replay
  // buffer write, or from and to the pins of an agent port. A header whose
  // crossing edges leave its count in doubt is sent again.
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_TRIES = 8;

  task automatic test_latency();
    int latency[NUM_PORTS][NUM_PORTS];
    int worst = 0;
    bring_up();
    #(200.0);
    for (int i = 0; i < NUM_PORTS; i++)
      for (int o = 0; o < NUM_PORTS; o++) begin
        latency[i][o] = -1;
        for (int k = 0; k < LATENCY_TRIES && latency[i][o] < 0; k++)
          probe_latency(i, o, latency[i][o]);
        if (latency[i][o] < 0)
          fail($sformatf("input %0d to output %0d: no header out of %0d gave a certain cycle count",
                         i, o, LATENCY_TRIES));
        else if (latency[i][o] > worst)
          worst = latency[i][o];
      end
    info("header latency in core cycles, one row per input, outputs 0 to 5:");
    for (int i = 0; i < NUM_PORTS; i++)
      info($sformatf("  input %0d: %3d %3d %3d %3d %3d %3d", i, latency[i][0], latency[i][1], latency[i][2],
                     latency[i][3], latency[i][4], latency[i][5]));
    $display("FIGURE header_latency_max_cycles %0d", worst);
    for (int i = 0; i < NUM_PORTS; i++)
      for (int o = 0; o < NUM_PORTS; o++)
        if (latency[i][o] > LATENCY_LIMIT)
          fail($sformatf("input %0d to output %0d: header latency of %0d core cycles, over the limit of %0d",
                         i, o, latency[i][o], LATENCY_LIMIT));
    drain();
  endtask

  // One header from input to output, or -1 when its cycles are in doubt.
  task automatic probe_latency(int port_in, int port_out, output int cycles);
    int key;
    real start_ns;
    longint first;
    longint last;
    #(random_range(0, 7) * 0.125);
    key = key_of(port_in, 0, sources[port_in].serial[0]);
    sources[port_in].add_packet(0, port_out, 1, dest_nodes[random_below(dest_nodes.size())], 0);
    start_ns = $realtime;
    while (!header_done(key) && $realtime - start_ns < 300.0)
      #(2.0);
    cycles = -1;
    if (!header_done(key) || board.entries[key].delivered_ns < 0.0) begin
      fail($sformatf("input %0d to output %0d: a lone header was not delivered within 300 ns", port_in, port_out));
      finish_run();
    end
    #(20.0);
    first = cycle_zero(port_in, board.entries[key].sent_ns);
    last = write_edge(port_out, board.entries[key].delivered_ns);
    if (first >= 0 && last >= 0)
      cycles = int'(last - first);
  endtask

  // Core edge that begins cycle 0. A link word taken at rx edge r is in the
  // FIFO's Gray write pointer from edge r + 3, which two synchronizer stages
  // and a binary register carry to the core, so the read is made in the cycle
  // that begins two core edges after the first one past r + 3.
  function automatic longint cycle_zero(int port_in, real sent_ns);
    longint taken;
    real pointer_ns;
    longint seen;
    if (port_in >= NUM_LINKS)
      return edge_before(CORE_EDGES, sent_ns);
    taken = edge_after(rx_edges(port_in), sent_ns);
    if (taken < 0 || taken + 3 >= edge_count[rx_edges(port_in)])
      return -1;
    pointer_ns = edge_time(rx_edges(port_in), taken + 3);
    if (core_edge_near(pointer_ns))
      return -1;
    seen = edge_after(CORE_EDGES, pointer_ns);
    return seen < 0 ? -1 : seen + 2;
  endfunction

  // Core edge that ends the cycle in which the flit is written. The replay
  // buffer's Gray count follows one core edge later, and the word leaves at
  // the fifth tx edge after the first one past the count, so exactly one
  // core edge must fall between the tx edges that could have taken the count.
  function automatic longint write_edge(int port_out, real delivered_ns);
    longint leaving;
    real first_ns;
    real before_ns;
    longint count;
    if (port_out >= NUM_LINKS)
      return edge_after(CORE_EDGES, delivered_ns);
    leaving = edge_before(tx_edges(port_out), delivered_ns);
    if (leaving < 6 || phy_tx_clk_sel[port_out])
      return -1;
    first_ns = edge_time(tx_edges(port_out), leaving - 5);
    before_ns = edge_time(tx_edges(port_out), leaving - 6);
    if (core_edge_near(first_ns) || core_edge_near(before_ns))
      return -1;
    count = edge_after(CORE_EDGES, before_ns);
    if (count < 0 || edge_time(CORE_EDGES, count) >= first_ns)
      return -1;
    if (count + 1 < edge_count[CORE_EDGES] && edge_time(CORE_EDGES, count + 1) < first_ns)
      return -1;
    return count - 1;
  endfunction

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed_random(seed);
    scoreboard::create();
    board.model.fastest_core_ns = core_period_ns;
    for (int n = 0; n < NUM_LINKS; n++) begin
      phy_rx_clk[n] = 1'b0;
      phy_tx_full_clk[n] = 1'b0;
      phy_tx_half_clk[n] = 1'b0;
      phy_tx_clk_sel[n] = 1'b0;
      phy_rx_rst_n[n] = 1'b0;
      phy_tx_rst_n[n] = 1'b0;
      rx_half_ns[n] = RX_HALF_FULL_NS[n];
    end
    fork
      run_core_clock();
      run_scan_clock();
      run_rx_clock(0);
      run_rx_clock(1);
      run_rx_clock(2);
      run_rx_clock(3);
      run_tx_clock(0);
      run_tx_clock(1);
      run_tx_clock(2);
      run_tx_clock(3);
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    info($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload":      test_workload();
      "random":        test_random();
      "crc":           test_crc();
      "reset_core":    test_reset_core();
      "reset_cfg":     test_reset_cfg();
      "reset_rx":      test_reset_rx();
      "reset_tx":      test_reset_tx();
      "regs":          test_regs();
      "age":           test_age();
      "rate":          test_rate();
      "latency":       test_latency();
      "starve":        begin bring_up(); test_starve(); end
      "scan_epoch":    test_scan_epoch();
      "powerup_epoch": begin bring_up(); test_powerup_epoch(); end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
