// Gate-level rate-switch testbench: every clock mux switches under loopback traffic.
`timescale 1ns/1fs

module rate_switch_tb;
  import router_pkg::*;

  // SETTINGS
  int switches = 20;                               // select changes of each mux
  real dwell_ns = 200.0;                           // between select changes of the core mux
  real warmup_ns = 400.0;                          // traffic before the first switch
  real drain_limit_ns = 5000.0;
  real watchdog_ns = 30000.0;
  real agent_delay_ns = 0.0;                       // core_clk_out and cfg_clk_out to the agents and the AXI master
  int unsigned seed = 1;
  int errors_shown = 25;

  localparam real CORE_NS = 0.8333;
  localparam real LINK_NS = 1.0;

  // The clocks start once the static inputs (scan_en, scan_mode and the
  // selects) have passed their buffer trees. Before that a scan flop takes
  // an unknown scan enable as an unknown value.
  localparam real POWER_UP_NS = 100.0;

  // First edges of the PHY clocks, so that no two clocks share their edges.
  function automatic real tx_phase_ns(int link);
    return 0.05 + 0.24 * link + 0.19 * (link / 2);
  endfunction

  function automatic real rx_phase_ns(int link);
    return 0.13 + 0.24 * link;
  endfunction

  // ERRORS
  int error_count = 0;
  string first_error = "";

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= errors_shown)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic info(input string message);
    $display("INFO at %0.3f ns: %s", $realtime, message);
  endtask

  // CLOCKS AND RESETS
  logic core_full_clk = 1'b0;
  logic core_half_clk = 1'b0;
  logic core_clk_sel = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [NUM_LINKS-1:0] phy_rx_clk;
  logic [NUM_LINKS-1:0] phy_rx_rst_n = '0;
  logic [NUM_LINKS-1:0] phy_tx_full_clk = '0;
  logic [NUM_LINKS-1:0] phy_tx_half_clk = '0;
  logic [NUM_LINKS-1:0] phy_tx_clk_sel = '0;
  logic [NUM_LINKS-1:0] phy_tx_rst_n = '0;
  logic [NUM_LINKS-1:0][WORD_W-1:0] phy_rx_word;
  logic [NUM_LINKS-1:0][WORD_W-1:0] phy_tx_word;
  logic core_clk_out;
  logic cfg_clk_out;
  logic agent_clk = 1'b0;
  logic axi_clk = 1'b0;

  // The PLL's half-rate clock is divided from its full-rate one, and so is
  // each PHY's.
  initial begin
    #(POWER_UP_NS);
    forever begin
      #(CORE_NS / 2.0);
      core_full_clk = !core_full_clk;
      if (core_full_clk)
        core_half_clk = !core_half_clk;
    end
  end

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_tx_clock
    initial begin
      #(POWER_UP_NS + tx_phase_ns(n));
      forever begin
        #(LINK_NS / 2.0);
        phy_tx_full_clk[n] = !phy_tx_full_clk[n];
        if (phy_tx_full_clk[n])
          phy_tx_half_clk[n] = !phy_tx_half_clk[n];
      end
    end
  end

  // AGENT CLOCKS
  // The integrator delays core_clk_out and cfg_clk_out to the arrival of
  // their clocks at the router's registers. The bench measures that arrival
  // in reset at the home-agent and AXI registers that the run script names,
  // modulo the period, and +agent_delay_ns sets both delays instead.
  real cfg_out_rise = -1.0;
  real cfg_out_period = 2.0 * CORE_NS;
  real core_delay_ns = 0.0;
  real cfg_delay_ns = 0.0;
  bit core_measured = 1'b0;
  bit cfg_measured = 1'b0;
  bit delays_fixed = 1'b0;

  function automatic real modulo(real value, real period);
    while (value >= period - 0.001)
      value -= period;
    return value < 0.0 ? 0.0 : value;
  endfunction

  always @(posedge cfg_clk_out) begin
    if (cfg_out_rise >= 0.0)
      cfg_out_period = $realtime - cfg_out_rise;
    cfg_out_rise = $realtime;
  end

  // The forwarded clock leaves the root tree long before its leaves, so the
  // home-agent register can trail core_clk_out by more than half a period
  // (612 ps at SS on r25). Both are timed from the same root edge to tell
  // that lag from a register that leads.
  real root_rise = -1.0;
  real core_out_insertion = -1.0;

  always @(posedge dut.`CORE_MUX_OUT)
    root_rise = $realtime;

  always @(posedge core_clk_out)
    if (!delays_fixed && root_rise >= 0.0)
      core_out_insertion = modulo($realtime - root_rise, CORE_NS);

  always @(posedge dut.`HA_REGISTER.CLK)
    if (!delays_fixed && root_rise >= 0.0 && core_out_insertion >= 0.0) begin
      core_delay_ns = modulo($realtime - root_rise, CORE_NS) - core_out_insertion;
      if (core_delay_ns < 0.0)
        core_delay_ns = 0.0;
      core_measured = 1'b1;
    end

  always @(posedge dut.`AXI_REGISTER.CLK)
    if (!delays_fixed && cfg_out_rise >= 0.0) begin
      cfg_delay_ns = modulo($realtime - cfg_out_rise, cfg_out_period);
      cfg_measured = 1'b1;
    end

  always @(core_clk_out)
    agent_clk <= #(core_delay_ns) core_clk_out;

  always @(cfg_clk_out)
    axi_clk <= #(cfg_delay_ns) cfg_clk_out;

  task automatic fix_agent_delays();
    delays_fixed = 1'b1;
    if ($value$plusargs("agent_delay_ns=%f", agent_delay_ns)) begin
      core_delay_ns = agent_delay_ns;
      cfg_delay_ns = agent_delay_ns;
    end
    else if (!core_measured || !cfg_measured)
      fail("no clock edge reached the home-agent or AXI register in reset");

    // An AXI register clock that arrives ahead of cfg_clk_out would need a
    // negative delay, and the master then takes the forwarded clock as it
    // is. Wrapping it to a delay of nearly a period would put the master's
    // edges half a cycle late.
    if (cfg_delay_ns > cfg_out_period / 2.0)
      cfg_delay_ns = 0.0;
    info($sformatf("agents follow core_clk_out by %0.3f ns and the AXI master cfg_clk_out by %0.3f ns",
                   core_delay_ns, cfg_delay_ns));
  endtask

  // HOME AGENT AND AXI PORTS
  logic [1:0]               ha_in_valid;
  logic [1:0][FLIT_W-1:0]   ha_in_flit;
  logic [1:0][NUM_VCS-1:0]  ha_in_credit;
  logic [1:0]               ha_in_ready;
  logic [1:0]               ha_out_valid;
  logic [1:0][FLIT_W-1:0]   ha_out_flit;
  logic [1:0][NUM_VCS-1:0]  ha_out_credit;
  logic [1:0]               ha_out_ready;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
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
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // LOOPBACK CABLES
  // Links 0 and 1 face each other, and so do links 2 and 3. The words of
  // link n arrive at link n ^ 1 on a clock recovered at link n's rate.
  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_link
    link_cable #(.START_NS(POWER_UP_NS + rx_phase_ns(n ^ 1))) u_cable (
      .tx_full_clk (phy_tx_full_clk[n]),
      .tx_half_clk (phy_tx_half_clk[n]),
      .tx_half     (phy_tx_clk_sel[n]),
      .tx_word     (phy_tx_word[n]),
      .rx_clk      (phy_rx_clk[n ^ 1]),
      .rx_word     (phy_rx_word[n ^ 1])
    );
  end

  // HOME AGENTS
  for (genvar a = 0; a < 2; a++) begin : g_agent
    agent_model #(.AGENT(a)) u_agent (
      .clk        (agent_clk),
      .rst_n      (core_rst_n),
      .in_valid   (ha_in_valid[a]),
      .in_flit    (ha_in_flit[a]),
      .in_credit  (ha_in_credit[a]),
      .in_ready   (ha_in_ready[a]),
      .out_valid  (ha_out_valid[a]),
      .out_flit   (ha_out_flit[a]),
      .out_credit (ha_out_credit[a]),
      .out_ready  (ha_out_ready[a])
    );
  end

  flit_scoreboard u_board ();

  // MUX MONITORS
  // The run script finds the output net of each glitch-free mux in the
  // netlist by its RTL name.
  logic monitors_armed = 1'b0;
  logic [NUM_LINKS:0] mux_out;

  assign mux_out[0] = dut.`CORE_MUX_OUT;
  assign mux_out[1] = dut.u_port0.`TX_MUX_OUT;
  assign mux_out[2] = dut.u_port1.`TX_MUX_OUT;
  assign mux_out[3] = dut.u_port2.`TX_MUX_OUT;
  assign mux_out[4] = dut.u_port3.`TX_MUX_OUT;

  clock_pulse_monitor #(.MUX(0), .FULL_NS(CORE_NS)) u_core_monitor (
    .armed    (monitors_armed),
    .clock    (mux_out[0]),
    .full_clk (core_full_clk),
    .half_clk (core_half_clk),
    .select   (core_clk_sel)
  );

  for (genvar n = 0; n < NUM_LINKS; n++) begin : g_tx_monitor
    clock_pulse_monitor #(.MUX(n + 1), .FULL_NS(LINK_NS)) u_monitor (
      .armed    (monitors_armed),
      .clock    (mux_out[n + 1]),
      .full_clk (phy_tx_full_clk[n]),
      .half_clk (phy_tx_half_clk[n]),
      .select   (phy_tx_clk_sel[n])
    );
  end

  // AXI ACCESSES
  // Requests change at the falling edge and handshakes are taken at the
  // rising edge.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int cycles = 0;
    @(negedge axi_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00)
          fail($sformatf("AXI write of %h to %h answered %b", data, address, axi_bresp));
        break;
      end
      @(negedge axi_clk);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    bit address_done = 1'b0;
    int cycles = 0;
    data = 'x;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (axi_arvalid && axi_arready === 1'b1)
        address_done = 1'b1;
      if (address_done && axi_rvalid === 1'b1) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00)
          fail($sformatf("AXI read of %h answered %b", address, axi_rresp));
        break;
      end
      @(negedge axi_clk);
      axi_arvalid = !address_done;
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("AXI read of %h got no response", address));
        break;
      end
    end
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  function automatic logic [15:0] block_address(int port, int offset);
    return 16'(32'h1000 * (port + 1) + offset);
  endfunction

  // ROUTE TABLES
  // Headers use destinations 0 and 1, which read local entries 0 and 1 while
  // every META is 0. A header leaving on a link comes back at the facing link
  // and goes on to home agent 0 or 1 by its destination. A header leaving for
  // agent a gets direction a + 1, which the agent ignores and the scoreboard
  // checks.
  task automatic write_tables();
    for (int port = 0; port < NUM_PORTS; port++)
      for (int entry = 0; entry < 2; entry++)
        axi_write(block_address(port, 4 * entry), {8'h00, 4'd2, 4'd1, {4{4'(NUM_LINKS + 1 + entry)}}});
  endtask

  // Every word that fails its CRC at a link after start-up must be one of
  // the all-zero words of its cable. Any other would be a word that the
  // receiver took at the wrong time.
  int crc_start[NUM_LINKS];
  int zero_start[NUM_LINKS];

  function automatic int cable_zero_words(int n);
    case (n)
      0: return g_link[1].u_cable.zero_words;
      1: return g_link[0].u_cable.zero_words;
      2: return g_link[3].u_cable.zero_words;
      default: return g_link[2].u_cable.zero_words;
    endcase
  endfunction

  task automatic note_crc_errors();
    logic [31:0] data;
    for (int n = 0; n < NUM_LINKS; n++) begin
      zero_start[n] = cable_zero_words(n);
      axi_read(block_address(n, 12'h200), data);
      crc_start[n] = int'(data[15:0]);
    end
  endtask

  task automatic wait_links_up(real limit_ns);
    logic [31:0] status;
    real start_ns = $realtime;
    do begin
      #(100.0);
      axi_read(REG_STATUS, status);
    end while (status[3:0] !== 4'hf && $realtime - start_ns < limit_ns);
    if (status[3:0] !== 4'hf)
      fail($sformatf("links not up %0.0f ns after reset, STATUS %h", limit_ns, status));
    else
      info($sformatf("links up, STATUS %h", status));
  endtask

  // SWITCH SCHEDULE
  // Each change waits for a rising edge of the mux's half-rate input and then
  // for a phase that steps by 1/switches of that period, so that the changes
  // to each rate fall in every part of both input periods. The muxes have
  // different dwell times, so their switches drift against each other and
  // sometimes overlap.
  task automatic switch_mux(input int mux, input real start_ns, input real dwell);
    real half_ns = 2.0 * (mux == 0 ? CORE_NS : LINK_NS);
    #(start_ns);
    for (int k = 0; k < switches; k++) begin
      // Icarus waits on a whole vector when the bit index is a variable.
      case (mux)
        0: @(posedge core_half_clk);
        1: @(posedge phy_tx_half_clk[0]);
        2: @(posedge phy_tx_half_clk[1]);
        3: @(posedge phy_tx_half_clk[2]);
        default: @(posedge phy_tx_half_clk[3]);
      endcase
      #((k + 0.5) * half_ns / switches + 0.0137 * mux);
      if (mux == 0)
        core_clk_sel = !core_clk_sel;
      else
        phy_tx_clk_sel[mux - 1] = !phy_tx_clk_sel[mux - 1];
      #(dwell);
    end
  endtask

  // END OF RUN
  task automatic report_counters();
    logic [31:0] data;
    logic [31:0] value[4];
    for (int n = 0; n < NUM_LINKS; n++) begin
      for (int k = 0; k < 4; k++) begin
        axi_read(block_address(n, 12'h200 + 4 * k), data);
        value[k] = data;
      end
      info($sformatf("link %0d: CRC_ERRORS %0d, SEQ_ERRORS %0d, FIFO_DROPS %0d, REPLAYS %0d, cable under %0d over %0d",
                     n, value[0], value[1], value[2], value[3], cable_underflows(n), cable_overflows(n)));
      if (int'(value[0][15:0]) - crc_start[n] != cable_zero_words(n) - zero_start[n])
        fail($sformatf("link %0d dropped %0d words for their CRC after start-up, and its cable sent %0d all-zero words",
                       n, int'(value[0][15:0]) - crc_start[n], cable_zero_words(n) - zero_start[n]));
    end
    for (int a = 0; a < 2; a++)
      info($sformatf("agent %0d: router outputs changed %0.3f to %0.3f ns after the agent's edge", a,
                     agent_earliest(a), agent_latest(a)));
  endtask

  function automatic real agent_earliest(int a);
    return a == 0 ? g_agent[0].u_agent.earliest_change : g_agent[1].u_agent.earliest_change;
  endfunction

  function automatic real agent_latest(int a);
    return a == 0 ? g_agent[0].u_agent.latest_change : g_agent[1].u_agent.latest_change;
  endfunction

  function automatic int cable_underflows(int n);
    case (n)
      0: return g_link[1].u_cable.underflows;
      1: return g_link[0].u_cable.underflows;
      2: return g_link[3].u_cable.underflows;
      default: return g_link[2].u_cable.underflows;
    endcase
  endfunction

  function automatic int cable_overflows(int n);
    case (n)
      0: return g_link[1].u_cable.overflows;
      1: return g_link[0].u_cable.overflows;
      2: return g_link[3].u_cable.overflows;
      default: return g_link[2].u_cable.overflows;
    endcase
  endfunction

  // The watchdog skips the register reads, because the clocks may have
  // stopped.
  task automatic finish_run(input bit by_watchdog);
    logic [31:0] status;
    if (!by_watchdog) begin
      axi_read(REG_STATUS, status);
      if (status !== {27'b0, 1'(switches % 2), 4'hf})
        fail($sformatf("STATUS reads %h at the end, expected all links up and the core at %s rate", status,
                       switches % 2 ? "half" : "full"));
      report_counters();
    end
    u_core_monitor.summary(switches);
    g_tx_monitor[0].u_monitor.summary(switches);
    g_tx_monitor[1].u_monitor.summary(switches);
    g_tx_monitor[2].u_monitor.summary(switches);
    g_tx_monitor[3].u_monitor.summary(switches);
    if (u_board.missing() != 0)
      u_board.report_missing();
    u_board.check_paths();
    for (int a = 0; a < 2; a++)
      if (!agent_idle(a))
        fail($sformatf("agent %0d still has flits or credits outstanding", a));
    info($sformatf("%0d flits sent, %0d arrived, %0d of them through a link", u_board.total_sent,
                   u_board.total_arrived, u_board.through_link));
    if (error_count == 0)
      $display("RATE_SWITCH PASS %0d switches per mux, %0d flits", switches, u_board.total_arrived);
    else
      $display("RATE_SWITCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  function automatic bit agent_idle(int a);
    return a == 0 ? g_agent[0].u_agent.idle() : g_agent[1].u_agent.idle();
  endfunction

  task automatic set_sending(bit value);
    g_agent[0].u_agent.sending = value;
    g_agent[1].u_agent.sending = value;
  endtask

  // POWER-UP STATE
  // The run script writes power_up, which gives registers without a reset a
  // known value while the core reset is held.
  `include "power_up.svh"

  // PROGRESS
  initial
    forever begin
      #(1000.0);
      info($sformatf("%0d flits sent, %0d arrived", u_board.total_sent, u_board.total_arrived));
      $fflush;
    end

  // RUN
  initial begin
    real start_ns;
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("dwell_ns=%f", dwell_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    g_agent[0].u_agent.seed_random(seed);
    g_agent[1].u_agent.seed_random(seed);
    info($sformatf("%0d switches per mux, dwell %0.1f ns, seed %0d", switches, dwell_ns, seed));
    fork
      power_up();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
        finish_run(1'b1);
      end
    join_none

    // Resets are released after the glitch-free muxes have settled, which
    // takes ten cycles of their slower input from any state.
    #(POWER_UP_NS + 40.0);
    fix_agent_delays();
    monitors_armed = 1'b1;
    cfg_rst_n = 1'b1;
    #(0.37);
    phy_rx_rst_n = '1;
    phy_tx_rst_n = '1;
    #(0.21);
    core_rst_n = 1'b1;
    write_tables();
    wait_links_up(8000.0);
    note_crc_errors();

    // SWITCHES UNDER TRAFFIC
    set_sending(1'b1);
    #(warmup_ns);
    fork
      switch_mux(0, 0.0, dwell_ns);
      switch_mux(1, 41.0, dwell_ns + 7.0);
      switch_mux(2, 83.0, dwell_ns + 13.0);
      switch_mux(3, 127.0, dwell_ns + 19.0);
      switch_mux(4, 163.0, dwell_ns + 29.0);
    join
    #(dwell_ns);

    // DRAIN
    set_sending(1'b0);
    start_ns = $realtime;
    while ((u_board.missing() != 0 || !agent_idle(0) || !agent_idle(1)) && $realtime - start_ns < drain_limit_ns)
      #(100.0);
    if (u_board.missing() != 0)
      fail($sformatf("%0d flits still missing %0.0f ns after the traffic stopped", u_board.missing(), drain_limit_ns));
    finish_run(1'b0);
  end

endmodule
