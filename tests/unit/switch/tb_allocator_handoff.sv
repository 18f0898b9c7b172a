`timescale 1ns/1ps

module tb_allocator_handoff;

  import router_pkg::*;

  localparam int TARGET = NUM_LINKS + 1;   // home agent 1
  localparam int MAX_FLITS = 1024;
  localparam int CREDIT_DELAY = 4;
  localparam int RETRY = 4;                // cycles from a refused request to the next of its VC
  localparam int PACKET = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT
  logic [NUM_PORTS-1:0]                req_valid = '0;
  logic [NUM_PORTS-1:0][1:0]           req_vc = '0;
  logic [NUM_PORTS-1:0][2:0]           req_out = '0;
  logic [NUM_PORTS-1:0][7:0]           req_age = '0;
  logic [NUM_PORTS-1:0]                req_head = '0;
  logic [NUM_PORTS-1:0]                req_tail = '0;
  logic [NUM_PORTS-1:0]                req_epoch = '0;
  logic [NUM_PORTS-1:0]                grant_valid;
  logic [NUM_PORTS-1:0]                grant_ok;
  logic [NUM_PORTS-1:0][1:0]           grant_vc;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_select;
  logic [NUM_LINKS-1:0]                link_up = '1;
  logic [NUM_LINKS-1:0][NUM_VCS-1:0]   link_credit = '0;
  logic [NUM_LINKS-1:0]                link_space = '0;
  logic [NUM_LINKS-1:0]                link_reload = '0;
  logic [NUM_LINKS-1:0][31:0]          link_reload_occ = '0;
  logic [1:0]                          agent_up = '1;
  logic [1:0][NUM_VCS-1:0]             agent_credit = '0;
  logic [3:0]                          reserved = 4'd4;

  allocator u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_vc          (req_vc),
    .req_out         (req_out),
    .req_age         (req_age),
    .req_head        (req_head),
    .req_tail        (req_tail),
    .req_epoch       (req_epoch),
    .grant_valid     (grant_valid),
    .grant_ok        (grant_ok),
    .grant_vc        (grant_vc),
    .grant_select    (grant_select),
    .link_up         (link_up),
    .link_credit     (link_credit),
    .link_space      (link_space),
    .link_reload     (link_reload),
    .link_reload_occ (link_reload_occ),
    .agent_up        (agent_up),
    .agent_credit    (agent_credit),
    .reserved        (reserved)
  );

  // INPUTS
  // Every input sends packets on VC 0 to home agent 1 and requests a flit each cycle, ahead of
  // its answers. A refusal in the VC's epoch sends the VC back to the refused flit, which is
  // asked again in the next epoch RETRY cycles after the refused request. A header at the head
  // of its VC ages by one every AGE_TICK cycles.
  int   length [NUM_PORTS];
  int   total [NUM_PORTS];
  int   start [NUM_PORTS];
  int   next [NUM_PORTS];
  int   head [NUM_PORTS];                // first flit not yet granted
  logic epoch [NUM_PORTS];
  int   head_age [NUM_PORTS];
  int   rewind_cycle [NUM_PORTS];
  int   rewind_index [NUM_PORTS];
  int   asked [NUM_PORTS];               // flit requested in the cycle before, or -1
  logic asked_epoch [NUM_PORTS];
  int   asked_age [NUM_PORTS];
  int   first_asked [NUM_PORTS][MAX_FLITS];
  int   longest [NUM_PORTS];             // longest wait of a header, first request to grant
  int   oldest [NUM_PORTS];              // largest age requested
  int   last_header_grant;
  int   header_grants [$];               // input of each header grant, in order
  int   credit_due [$];
  int   passes;                          // headers granted while a strictly older one waited

  int cycle = 0;
  int errors = 0;

  function automatic void fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  task automatic clear_inputs();
    for (int i = 0; i < NUM_PORTS; i++) begin
      length[i] = PACKET;
      total[i] = 0;
      start[i] = 0;
      next[i] = 0;
      head[i] = 0;
      epoch[i] = 1'b0;
      head_age[i] = 0;
      rewind_cycle[i] = -1;
      asked[i] = -1;
      longest[i] = 0;
      oldest[i] = 0;
      for (int k = 0; k < MAX_FLITS; k++)
        first_asked[i][k] = -1;
    end
    header_grants.delete();
    credit_due.delete();
    passes = 0;
  endtask

  // One cycle: answers to the requests of the cycle before, then this cycle's requests.
  task automatic step();
    @(negedge clk);
    cycle++;
    req_valid = '0;
    agent_credit = '0;

    for (int i = 0; i < NUM_PORTS; i++) begin
      if (asked[i] < 0)
        continue;
      if (grant_ok[i]) begin
        if (asked[i] != head[i])
          fail($sformatf("input %0d granted flit %0d ahead of flit %0d", i, asked[i], head[i]));
        if (asked[i] % length[i] == 0) begin
          if (cycle - 1 - first_asked[i][asked[i]] > longest[i])
            longest[i] = cycle - 1 - first_asked[i][asked[i]];
          last_header_grant = cycle - 1;
          header_grants.push_back(i);
          for (int j = 0; j < NUM_PORTS; j++)
            if (j != i && head[j] < total[j] && head[j] % length[j] == 0 && first_asked[j][head[j]] >= 0
                && first_asked[j][head[j]] < cycle - 1 && head_age[j] > asked_age[i]) begin
              if (passes < 3)
                $display("cycle %0d: input %0d granted a header of age %0d while input %0d waited at age %0d",
                         cycle, i, asked_age[i], j, head_age[j]);
              passes++;
            end
        end
        head[i]++;
        head_age[i] = 0;
        credit_due.push_back(cycle + CREDIT_DELAY);
      end
      else if (asked_epoch[i] == epoch[i] && rewind_cycle[i] < 0) begin
        rewind_cycle[i] = cycle - 1 + RETRY;
        rewind_index[i] = asked[i];
      end
    end

    for (int i = 0; i < NUM_PORTS; i++)
      if (rewind_cycle[i] == cycle) begin
        next[i] = rewind_index[i];
        epoch[i] = !epoch[i];
        rewind_cycle[i] = -1;
      end

    if (cycle % AGE_TICK == 0)
      for (int i = 0; i < NUM_PORTS; i++)
        if (cycle > start[i] && head[i] < total[i] && head[i] % length[i] == 0 && head_age[i] < 255)
          head_age[i]++;

    for (int i = 0; i < NUM_PORTS; i++) begin
      asked[i] = -1;
      if (cycle < start[i] || next[i] >= total[i])
        continue;
      asked[i] = next[i];
      asked_epoch[i] = epoch[i];
      asked_age[i] = next[i] % length[i] == 0 && next[i] == head[i] ? head_age[i] : 0;
      if (asked_age[i] > oldest[i])
        oldest[i] = asked_age[i];
      if (first_asked[i][next[i]] < 0)
        first_asked[i][next[i]] = cycle;
      req_valid[i] = 1'b1;
      req_vc[i] = 2'd0;
      req_out[i] = 3'(TARGET);
      req_age[i] = 8'(asked_age[i]);
      req_head[i] = next[i] % length[i] == 0;
      req_tail[i] = next[i] % length[i] == length[i] - 1;
      req_epoch[i] = epoch[i];
      next[i]++;
    end

    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      agent_credit[1][0] = 1'b1;
    end
  endtask

  function automatic logic done();
    for (int i = 0; i < NUM_PORTS; i++)
      if (head[i] < total[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_inputs();
  endtask

  task automatic run(input int limit);
    int stop;
    stop = cycle + limit;
    while (!done() && cycle < stop)
      step();
    if (!done())
      fail($sformatf("traffic not through after %0d cycles", limit));
    repeat (2) step();
  endtask

  // TESTS
  int bound;
  int link_wait;
  int phase;
  int agent_age;
  logic alternate;

  initial begin
    clear_inputs();
    restart();

    // Home agents 0 and 1 (inputs 4 and 5) send 4-flit packets back to back. Their refusals
    // fall on the cycles in which the other's header is granted, so the reservation would go
    // from one to the other every four cycles. From the 50th cycle link 1 (input 1) sends one
    // header, two cycles off those, which asks again every four cycles.
    //
    // Bound: the agents' headers request with age 0 or 1 (checked below), so every age kept
    // by an agent is at most 1. The link header is at the head of its VC from its first
    // request and has age 2 within 2 * AGE_TICK cycles of it. Its next refusal, at most RETRY
    // cycles later, takes the reservation, since its age is then larger than the kept age,
    // and no other header is granted after that. The agent packet that owns the output VC
    // ends within PACKET cycles of that refusal, so the header's next request, RETRY cycles
    // after the refusal, is granted. It waits at most 2 * AGE_TICK + 2 * RETRY cycles.
    for (int i = NUM_LINKS; i < NUM_PORTS; i++) begin
      total[i] = 100 * PACKET;
      start[i] = cycle + 1;
    end
    length[1] = 1;
    total[1] = 1;
    start[1] = cycle + 51;
    alternate = 1'b1;
    while (cycle < start[1])
      step();
    for (int n = 1; n < header_grants.size(); n++)
      if (header_grants[n] == header_grants[n - 1])
        alternate = 1'b0;
    phase = cycle - last_header_grant;
    run(2000);

    link_wait = longest[1];
    agent_age = oldest[4] > oldest[5] ? oldest[4] : oldest[5];
    bound = (agent_age + 1) * AGE_TICK + 2 * RETRY;
    $display("two agents and link 1: link header waited %0d cycles (bound %0d), agents requested up to age %0d",
             longest[1], bound, agent_age);
    if (!alternate || phase % RETRY != 2)
      fail($sformatf("agents did not take turns, or link 1 is %0d cycles off their grants", phase));
    if (agent_age > 1)
      fail($sformatf("agent header requested with age %0d", agent_age));
    if (longest[1] > bound)
      fail($sformatf("link 1 header waited %0d cycles, bound %0d", longest[1], bound));
    if (passes != 0)
      fail($sformatf("%0d headers granted while an older one waited", passes));

    // Every input, and then the four links alone, send 4-flit packets back to back with their
    // starts spread so that their refusals fall on the cycles in which the reservation is
    // released. A strictly older header is refused at least once in every packet of another
    // input, as it asks every RETRY cycles and a packet holds the output VC for PACKET cycles.
    // So the output VC is reserved for it or for a header at least as old, also after a
    // release, when only an older header takes the reservation, and a younger header is
    // never granted while it waits.
    for (int group = 0; group < 2; group++) begin
      restart();
      for (int i = 0; i < (group == 0 ? NUM_PORTS : NUM_LINKS); i++) begin
        total[i] = 100 * PACKET;
        start[i] = cycle + 1 + (group == 0 ? i % 4 : 2 * (i % 2));
      end
      run(6000);
      $display("%s: longest waits %0d %0d %0d %0d %0d %0d cycles", group == 0 ? "six inputs" : "four links",
               longest[0], longest[1], longest[2], longest[3], longest[4], longest[5]);
      if (passes != 0)
        fail($sformatf("%s: %0d headers granted while an older one waited", group == 0 ? "six inputs" : "four links",
                       passes));
    end

    if (errors == 0)
      $display("PASS tb_allocator_handoff: link header waited %0d cycles, bound %0d", link_wait, bound);
    else
      $display("FAIL tb_allocator_handoff: %0d errors", errors);
    $finish;
  end

endmodule
