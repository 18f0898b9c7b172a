`timescale 1ns/1ps

module tb_allocator;

  import router_pkg::*;

  localparam int TIMEOUT = 20000;
  localparam int POOL_SLACK = 8;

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
  logic [NUM_LINKS-1:0]                link_up = '0;
  logic [NUM_LINKS-1:0][NUM_VCS-1:0]   link_credit = '0;
  logic [NUM_LINKS-1:0]                link_space = '0;
  logic [NUM_LINKS-1:0]                link_reload = '0;
  logic [NUM_LINKS-1:0][31:0]          link_reload_occ = '0;
  logic [1:0]                          agent_up = '0;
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

  // MODEL OF THE ALLOCATOR'S STATE
  logic      owned [NUM_PORTS][NUM_VCS];
  int        owner [NUM_PORTS][NUM_VCS];
  int        used [NUM_PORTS][NUM_VCS];
  int        space [NUM_LINKS];
  logic      blocked [NUM_PORTS][NUM_VCS];
  logic      blocked_epoch [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0] reservers [NUM_PORTS][NUM_VCS];  // holder of the reservation, one-hot, none if 0
  int        kept_age [NUM_PORTS][NUM_VCS];    // age kept with the reservation
  int        turn [NUM_PORTS];                 // first input of each output's round robin
  int        cycle = 0;
  int        errors = 0;
  int        grants = 0;
  int        refusals = 0;
  int        wins [NUM_PORTS];
  int        reserve_stable = 0;
  int        since_reload [NUM_LINKS];         // cycles since a link's last reload pulse
  logic [3:0] reserve_copy = 4'd4;            // the allocator's copy of RESERVED, a cycle late
  logic [3:0] reserve_copy_before = 4'd4;
  int        pool_history [4][NUM_PORTS];
  logic      epoch [NUM_PORTS][NUM_VCS];
  string     sequence_answers;                 // answers of a directed case, in request order
  string     reserve_answers;                  // the same for a second input

  // requests of the cycle before, with what the model expected of them
  logic      last_valid [NUM_PORTS];
  int        last_vc [NUM_PORTS];
  int        last_out [NUM_PORTS];
  int        last_age [NUM_PORTS];
  logic      last_head [NUM_PORTS];
  logic      last_tail [NUM_PORTS];
  logic      last_epoch [NUM_PORTS];
  logic      last_may [NUM_PORTS];
  logic      last_must [NUM_PORTS];
  logic      last_fresh [NUM_PORTS];
  int        last_turn [NUM_PORTS];            // per output

  // returns and reloads of the cycle before, which the allocator has registered
  logic [NUM_VCS-1:0] late_credit [NUM_PORTS];
  logic      late_space [NUM_LINKS];
  logic      late_reload [NUM_LINKS];
  logic [31:0] late_occupancy [NUM_LINKS];

  function automatic void fail(input string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic int slots_of(input int o);
    return o < NUM_LINKS ? CREDIT_SLOTS : HA_SLOTS;
  endfunction

  function automatic int pool_used(input int o);
    int sum;
    sum = 0;
    for (int v = 0; v < NUM_VCS; v++)
      if (used[o][v] > int'(reserve_copy))
        sum += used[o][v] - int'(reserve_copy);
    return sum;
  endfunction

  function automatic int total_used(input int o);
    int sum;
    sum = 0;
    for (int v = 0; v < NUM_VCS; v++)
      sum += used[o][v];
    return sum;
  endfunction

  // A link is not granted in the cycle after its reload pulse, before its counts take the snapshot.
  function automatic logic output_up(input int o);
    return o < NUM_LINKS ? link_up[o] && !late_reload[o] : agent_up[o - NUM_LINKS];
  endfunction

  // The credit rule of the interface, and a stricter form that the allocator must always grant.
  function automatic logic credit_may(input int o, input int v);
    return (used[o][v] < int'(reserve_copy) && total_used(o) < slots_of(o))
        || pool_used(o) < slots_of(o) - 4 * int'(reserve_copy);
  endfunction

  function automatic logic credit_must(input int o, input int v);
    int recent;
    recent = pool_used(o);
    for (int k = 0; k < 4; k++)
      if (pool_history[k][o] > recent)
        recent = pool_history[k][o];
    return (used[o][v] < int'(reserve_copy) && total_used(o) < slots_of(o))
        || (reserve_stable >= 7 && (o >= NUM_LINKS || since_reload[o] >= 5) && recent + POOL_SLACK < slots_of(o) - 4 * int'(reserve_copy));
  endfunction

  function automatic logic eligible(input int i, input logic must);
    int o;
    int v;
    o = req_out[i];
    v = req_vc[i];
    if (!req_valid[i] || o >= NUM_PORTS)
      return 1'b0;
    if (blocked[i][v] && blocked_epoch[i][v] == req_epoch[i])
      return 1'b0;
    if (!output_up(o))
      return 1'b0;
    if (reserve_copy != reserve_copy_before)
      return 1'b0;
    if (o < NUM_LINKS && space[o] == 0)
      return 1'b0;
    if (must ? !credit_must(o, v) : !credit_may(o, v))
      return 1'b0;
    if (req_head[i])
      return !owned[o][v] && (reservers[o][v] == '0 || (must ? reservers[o][v] == NUM_PORTS'(1) << i
                                                              : reservers[o][v][i]));
    return owned[o][v] && owner[o][v] == i;
  endfunction

  // CHECKS, in the middle of each cycle
  task automatic check_answers();
    int o;
    int v;
    int winner [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++)
      winner[p] = -1;
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (grant_valid[i] != last_valid[i])
        fail($sformatf("input %0d answer valid %b for request valid %b", i, grant_valid[i], last_valid[i]));
      if (!last_valid[i])
        continue;
      if (grant_vc[i] != 2'(last_vc[i]))
        fail($sformatf("input %0d answer VC %0d for request VC %0d", i, grant_vc[i], last_vc[i]));
      o = last_out[i];
      v = last_vc[i];
      for (int p = 0; p < NUM_PORTS; p++)
        if (grant_select[p][i] != (grant_ok[i] && p == o))
          fail($sformatf("select of output %0d and input %0d wrong", p, i));
      if (grant_ok[i]) begin
        grants++;
        wins[i]++;
        if (!last_may[i])
          fail($sformatf("input %0d granted output %0d VC %0d against the rules", i, o, v));
        if (winner[o] >= 0)
          fail($sformatf("output %0d granted twice", o));
        winner[o] = i;
      end
      else begin
        refusals++;
      end
    end

    // oldest eligible request wins, and an output with an eligible request is granted
    for (int i = 0; i < NUM_PORTS; i++)
      if (last_valid[i] && last_must[i]) begin
        o = last_out[i];
        if (winner[o] < 0)
          fail($sformatf("output %0d idle with input %0d eligible", o, i));
        else if (last_age[winner[o]] < last_age[i])
          fail($sformatf("output %0d went to age %0d over age %0d", o, last_age[winner[o]], last_age[i]));
      end

    // model update, in the order of the allocator
    for (int p = 0; p < NUM_PORTS; p++)
      for (int w = 0; w < NUM_VCS; w++)
        update_reservation(p, w);
    for (int i = 0; i < NUM_PORTS; i++)
      if (last_valid[i] && grant_ok[i]) begin
        if (last_tail[i])
          owned[last_out[i]][last_vc[i]] = 1'b0;
        else if (last_head[i]) begin
          owned[last_out[i]][last_vc[i]] = 1'b1;
          owner[last_out[i]][last_vc[i]] = i;
        end
        turn[last_out[i]] = (i + 1) % NUM_PORTS;
      end
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!last_valid[i])
        continue;
      o = last_out[i];
      v = last_vc[i];
      if (grant_ok[i]) begin
        used[o][v]++;
        if (o < NUM_LINKS)
          space[o]--;
        blocked[i][v] = 1'b0;
      end
      else begin
        blocked[i][v] = 1'b1;
        blocked_epoch[i][v] = last_epoch[i];
      end
    end
  endtask

  // The oldest header refused in its epoch reserves the output VC, ties round robin, unless
  // the holder's kept age is at least as old. A refused holder renews the kept age, and the
  // holder's header grant ends the reservation.
  task automatic update_reservation(input int p, input int w);
    int best;
    int holder;
    int kept;
    logic released;
    best = -1;
    holder = -1;
    released = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++)
      if (reservers[p][w][i])
        holder = i;
    kept = kept_age[p][w];
    for (int i = 0; i < NUM_PORTS; i++) begin
      if (!last_valid[i] || !last_head[i] || last_out[i] != p || last_vc[i] != w)
        continue;
      if (grant_ok[i]) begin
        if (i == holder)
          released = 1'b1;
        continue;
      end
      if (!last_fresh[i])
        continue;
      if (i == holder)
        kept = last_age[i];
      if (best < 0 || last_age[i] > last_age[best]
          || (last_age[i] == last_age[best] && rank(i, last_turn[p]) < rank(best, last_turn[p])))
        best = i;
    end
    if (best >= 0 && (holder < 0 || (best != holder && last_age[best] > kept))) begin
      reservers[p][w] = NUM_PORTS'(1) << best;
      kept_age[p][w] = last_age[best];
    end
    else if (released)
      reservers[p][w] = '0;
    else
      kept_age[p][w] = kept;
  endtask

  function automatic int rank(input int i, input int first);
    return i >= first ? i - first : i + NUM_PORTS - first;
  endfunction

  // Records this cycle's requests and what the model expects of them.
  task automatic note_requests();
    for (int i = 0; i < NUM_PORTS; i++) begin
      last_valid[i] = req_valid[i];
      last_vc[i] = req_vc[i];
      last_out[i] = req_out[i];
      last_age[i] = req_age[i];
      last_head[i] = req_head[i];
      last_tail[i] = req_tail[i];
      last_epoch[i] = req_epoch[i];
      last_fresh[i] = !(blocked[i][req_vc[i]] && blocked_epoch[i][req_vc[i]] == req_epoch[i]);
      last_may[i] = eligible(i, 1'b0);
      last_must[i] = eligible(i, 1'b1);
    end
    for (int o = 0; o < NUM_PORTS; o++)
      last_turn[o] = turn[o];
  endtask

  // Credits, space and reloads of this cycle count from the cycle after next. A home agent's
  // credits while it is not ready are dropped.
  task automatic note_returns();
    for (int l = 0; l < NUM_LINKS; l++) begin
      since_reload[l]++;
      if (late_reload[l]) begin
        for (int v = 0; v < NUM_VCS; v++)
          used[l][v] = late_occupancy[l][8 * v +: 8];
        space[l] = REPLAY_SLOTS;
        since_reload[l] = 0;
      end
      else begin
        for (int v = 0; v < NUM_VCS; v++)
          used[l][v] -= int'(late_credit[l][v]);
        space[l] += int'(late_space[l]);
      end
    end
    for (int h = 0; h < 2; h++)
      for (int v = 0; v < NUM_VCS; v++)
        if (!agent_up[h])
          used[NUM_LINKS + h][v] = 0;
        else
          used[NUM_LINKS + h][v] -= int'(late_credit[NUM_LINKS + h][v]);
    for (int k = 3; k > 0; k--)
      for (int o = 0; o < NUM_PORTS; o++)
        pool_history[k][o] = pool_history[k - 1][o];
    for (int o = 0; o < NUM_PORTS; o++)
      pool_history[0][o] = pool_used(o);

    for (int l = 0; l < NUM_LINKS; l++) begin
      late_credit[l] = link_credit[l];
      late_space[l] = link_space[l];
      late_reload[l] = link_reload[l];
      if (link_reload[l])
        late_occupancy[l] = link_reload_occ[l];
    end
    for (int h = 0; h < 2; h++)
      late_credit[NUM_LINKS + h] = agent_up[h] ? agent_credit[h] : '0;
  endtask

  // STIMULUS
  // Each step waits for the middle of a cycle, checks the answers to the requests of the cycle
  // before, then drives this cycle's requests and returns through the callback.
  logic [3:0] reserved_next = 4'd4;

  task automatic step_begin();
    @(negedge clk);
    cycle++;
    reserve_copy_before = reserve_copy;
    reserve_copy = reserved;
    if (reserved_next == reserved)
      reserve_stable++;
    else
      reserve_stable = 0;
    reserved = reserved_next;
    if (rst_n)
      check_answers();
    req_valid = '0;
    link_credit = '0;
    link_space = '0;
    link_reload = '0;
    agent_credit = '0;
  endtask

  task automatic step_end();
    note_requests();
    note_returns();
    if (cycle > TIMEOUT) begin
      fail("watchdog");
      $finish;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step_begin();
      step_end();
    end
  endtask

  task automatic request(input int i, input int vc, input int out, input int age, input logic head,
                         input logic tail, input logic epoch);
    req_valid[i] = 1'b1;
    req_vc[i] = 2'(vc);
    req_out[i] = 3'(out);
    req_age[i] = head ? 8'(age) : 8'd0;
    req_head[i] = head;
    req_tail[i] = tail;
    req_epoch[i] = epoch;
  endtask

  // A request in the input VC's current epoch, which changes once a refusal has been seen.
  task automatic send(input int i, input int vc, input int out, input int age, input logic head,
                      input logic tail);
    if (blocked[i][vc] && blocked_epoch[i][vc] == epoch[i][vc])
      epoch[i][vc] = !epoch[i][vc];
    request(i, vc, out, age, head, tail, epoch[i][vc]);
  endtask

  // one step with one request per listed input, then the answer is read back
  int answer_of [NUM_PORTS];

  task automatic answers();
    step_begin();
    for (int i = 0; i < NUM_PORTS; i++)
      answer_of[i] = last_valid[i] ? int'(grant_ok[i]) : -1;
    step_end();
  endtask

  // Appends the answer to input i's request of the step before, read after step_begin.
  task automatic note_answer(input int i);
    sequence_answers = {sequence_answers, !last_valid[i] ? "-" : grant_ok[i] ? "1" : "0"};
  endtask

  task automatic reload_link(input int l, input logic [31:0] occupancy);
    step_begin();
    link_reload[l] = 1'b1;
    link_reload_occ[l] = occupancy;
    step_end();
  endtask

  // The directed cases leave packets without tails and refused headers that are not sent
  // again. Their output VCs are closed and their reservations used here, as the inputs would,
  // so that they cannot block the random traffic for good.
  task automatic settle();
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        if (owned[o][v]) begin
          step_begin();
          send(owner[o][v], v, o, 0, 1'b0, 1'b1);
          step_end();
          idle(1);
        end
        for (int i = 0; i < NUM_PORTS; i++)
          if (reservers[o][v][i]) begin
            step_begin();
            send(i, v, o, 0, 1'b1, 1'b1);
            step_end();
            idle(1);
          end
        if (owned[o][v] || reservers[o][v] != '0)
          fail($sformatf("output %0d VC %0d still owned or reserved before the random traffic", o, v));
      end
  endtask

  // RANDOM TRAFFIC
  // Every input VC sends an endless stream of packets and requests like an input buffer:
  // speculatively, rewinding to the refused flit one cycle after the refusal is seen.
  int        stream_out [NUM_PORTS][NUM_VCS];
  int        stream_left [NUM_PORTS][NUM_VCS];
  int        stream_age [NUM_PORTS][NUM_VCS];
  int        next_index [NUM_PORTS][NUM_VCS];
  int        sent_index [NUM_PORTS][NUM_VCS];
  int        flit_code [NUM_PORTS][NUM_VCS][64];  // output, head, tail and age of flit n at n % 64
  int        made_index [NUM_PORTS][NUM_VCS];
  int        requested_index [NUM_PORTS];
  int        rewind_vc [NUM_PORTS];
  logic      rewind_epoch [NUM_PORTS];
  int        rewind_index [NUM_PORTS];
  int        credit_delay [NUM_PORTS][NUM_VCS][$];
  int        space_delay [NUM_LINKS][$];

  task automatic make_flits(input int i, input int v);
    int head;
    while (made_index[i][v] <= next_index[i][v]) begin
      head = 0;
      if (stream_left[i][v] == 0) begin
        stream_left[i][v] = $urandom_range(4) + 1;
        stream_out[i][v] = $urandom_range(NUM_PORTS - 1);
        stream_age[i][v] = $urandom_range(3);
        head = 1;
      end
      stream_left[i][v]--;
      flit_code[i][v][made_index[i][v] % 64] = stream_out[i][v] + 8 * head + (stream_left[i][v] == 0 ? 16 : 0)
                                                + 256 * stream_age[i][v];
      made_index[i][v]++;
    end
  endtask

  task automatic random_traffic(input int cycles, input int load_percent);
    int v;
    int k;
    repeat (cycles) begin
      step_begin();
      for (int i = 0; i < NUM_PORTS; i++) begin
        // rewind seen a cycle late, as in the input's grant register
        if (rewind_vc[i] >= 0 && rewind_epoch[i] == epoch[i][rewind_vc[i]]) begin
          next_index[i][rewind_vc[i]] = rewind_index[i];
          epoch[i][rewind_vc[i]] = !epoch[i][rewind_vc[i]];
        end
        rewind_vc[i] = -1;
        if (last_valid[i]) begin
          v = last_vc[i];
          if (grant_ok[i]) begin
            if (requested_index[i] != sent_index[i][v])
              fail($sformatf("input %0d VC %0d granted out of order: index %0d, next to send %0d, epoch %b", i, v, requested_index[i], sent_index[i][v], last_epoch[i]));
            sent_index[i][v]++;
            credit_delay[last_out[i]][v].push_back(cycle + $urandom_range(20) + 2);
            if (last_out[i] < NUM_LINKS)
              space_delay[last_out[i]].push_back(cycle + $urandom_range(20) + 2);
          end
          else begin
            rewind_vc[i] = v;
            rewind_epoch[i] = last_epoch[i];
            rewind_index[i] = requested_index[i];
          end
        end
        requested_index[i] = -1;
        if ($urandom_range(99) < load_percent) begin
          v = $urandom_range(NUM_VCS - 1);
          make_flits(i, v);
          k = flit_code[i][v][next_index[i][v] % 64];
          request(i, v, k % 8, k / 256, 1'((k / 8) % 2), 1'((k / 16) % 2), epoch[i][v]);
          requested_index[i] = next_index[i][v];
          next_index[i][v]++;
        end
      end
      // downstream returns, at most one space pulse per link and cycle
      for (int o = 0; o < NUM_PORTS; o++)
        for (int w = 0; w < NUM_VCS; w++)
          if (credit_delay[o][w].size() != 0 && credit_delay[o][w][0] <= cycle) begin
            void'(credit_delay[o][w].pop_front());
            if (o < NUM_LINKS)
              link_credit[o][w] = 1'b1;
            else
              agent_credit[o - NUM_LINKS][w] = 1'b1;
          end
      for (int l = 0; l < NUM_LINKS; l++)
        if (space_delay[l].size() != 0 && space_delay[l][0] <= cycle) begin
          void'(space_delay[l].pop_front());
          link_space[l] = 1'b1;
        end
      step_end();
    end
  endtask

  // TESTS
  int count;
  int limit;
  int spread;
  int asked;

  initial begin
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        owned[o][v] = 1'b0;
        owner[o][v] = 0;
        used[o][v] = 0;
        blocked[o][v] = 1'b0;
        blocked_epoch[o][v] = 1'b0;
        reservers[o][v] = '0;
        kept_age[o][v] = 0;
        stream_left[o][v] = 0;
        next_index[o][v] = 0;
        sent_index[o][v] = 0;
        made_index[o][v] = 0;
        epoch[o][v] = 1'b0;
      end
    for (int l = 0; l < NUM_LINKS; l++) begin
      space[l] = REPLAY_SLOTS;
      since_reload[l] = 100;
      late_space[l] = 1'b0;
      late_reload[l] = 1'b0;
      late_occupancy[l] = '0;
    end
    for (int o = 0; o < NUM_PORTS; o++)
      late_credit[o] = '0;
    for (int k = 0; k < 4; k++)
      for (int o = 0; o < NUM_PORTS; o++)
        pool_history[k][o] = 0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      wins[i] = 0;
      last_valid[i] = 1'b0;
      turn[i] = 0;
      last_turn[i] = 0;
      requested_index[i] = -1;
      rewind_vc[i] = -1;
    end
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // nothing is granted to a link that is down
    step_begin();
    request(0, 0, 1, 3, 1'b1, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[0] != 0)
      fail("grant to a link that is down");
    link_up = '1;
    agent_up = '1;
    for (int l = 0; l < NUM_LINKS; l++)
      reload_link(l, '0);
    idle(4);

    // oldest age wins
    step_begin();
    request(1, 0, 2, 5, 1'b1, 1'b1, 1'b0);
    request(3, 1, 2, 9, 1'b1, 1'b1, 1'b0);
    request(4, 2, 2, 7, 1'b1, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[3] != 1 || answer_of[1] != 0 || answer_of[4] != 0)
      fail("age 9 did not win over 5 and 7");

    // the same three again, with the refused ones in their next epoch
    step_begin();
    request(1, 0, 2, 5, 1'b1, 1'b1, 1'b1);
    request(4, 2, 2, 7, 1'b1, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[4] != 1 || answer_of[1] != 0)
      fail("age 7 did not win over 5");
    idle(4);

    // equal ages go round robin
    for (int i = 0; i < NUM_PORTS; i++)
      wins[i] = 0;
    for (int n = 0; n < 36; n++) begin
      step_begin();
      for (int i = 0; i < NUM_PORTS; i++)
        send(i, i % NUM_VCS, 3, 20, 1'b1, 1'b1);
      step_end();
    end
    idle(3);
    spread = 0;
    for (int i = 0; i < NUM_PORTS; i++)
      if (wins[i] < 5 || wins[i] > 7)
        spread++;
    if (spread != 0)
      fail($sformatf("round robin uneven: %0d %0d %0d %0d %0d %0d", wins[0], wins[1], wins[2], wins[3],
                     wins[4], wins[5]));
    for (int o = 0; o < NUM_LINKS; o++)
      reload_link(o, '0);
    $display("age and round robin: %0d grants", grants);

    // refusals stay in force for the epoch
    link_up[1] = 1'b0;
    step_begin();
    request(2, 1, 1, 0, 1'b1, 1'b0, 1'b0);
    step_end();
    step_begin();
    request(2, 1, 1, 0, 1'b0, 1'b1, 1'b0);
    step_end();
    link_up[1] = 1'b1;
    step_begin();
    request(2, 1, 1, 0, 1'b1, 1'b0, 1'b0);
    step_end();
    answers();
    if (answer_of[2] != 0)
      fail("request granted in a refused epoch");
    step_begin();
    send(2, 1, 1, 0, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[2] != 1)
      fail("request refused in a fresh epoch");

    // output VC 1 of output 1 is owned by input 2 until its tail
    step_begin();
    send(5, 1, 1, 200, 1'b1, 1'b1);
    send(2, 1, 1, 0, 1'b0, 1'b0);
    step_end();
    answers();
    if (answer_of[5] != 0 || answer_of[2] != 1)
      fail("header took an owned output VC");
    step_begin();
    send(0, 1, 1, 0, 1'b0, 1'b1);
    send(2, 1, 1, 0, 1'b0, 1'b1);
    step_end();
    answers();
    if (answer_of[0] != 0 || answer_of[2] != 1)
      fail("body flit of another input on an owned output VC");
    step_begin();
    send(5, 1, 1, 200, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[5] != 1)
      fail("output VC not free after its tail");
    reload_link(1, '0);
    $display("epochs and ownership: %0d grants, %0d refusals", grants, refusals);

    // a header refused on an owned output VC reserves it, and an older header of another
    // input is then refused until the reserving header is granted
    step_begin();
    send(1, 0, 0, 3, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[1] != 1)
      fail("header to a free output VC refused");
    step_begin();
    send(2, 0, 0, 5, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[2] != 0 || reservers[0][0] != 6'b000100)
      fail("header refused on an owned output VC granted or not reserving it");
    step_begin();
    send(1, 0, 0, 0, 1'b0, 1'b1);
    send(2, 0, 0, 5, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[1] != 1 || answer_of[2] != 0 || reservers[0][0] != 6'b000100)
      fail("reservation of the output VC lost when its owner released it");
    step_begin();
    send(3, 0, 0, 200, 1'b1, 1'b1);
    send(2, 0, 0, 5, 1'b1, 1'b0);
    step_end();
    answers();
    if (answer_of[3] != 0 || answer_of[2] != 1)
      fail("reserved output VC went to an older header of another input");
    step_begin();
    send(2, 0, 0, 0, 1'b0, 1'b1);
    send(3, 0, 0, 200, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[2] != 1 || answer_of[3] != 0)
      fail("packet of the reserving input interrupted");
    step_begin();
    send(3, 0, 0, 200, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[3] != 1)
      fail("output VC not free after the reserving packet");
    reload_link(0, '0);
    $display("reservation: %0d grants, %0d refusals", grants, refusals);

    // credits of one VC run to the reserve plus the pool, less the pipeline margin
    reserved_next = 4'd4;
    reload_link(0, 32'h0000_0002);
    idle(4);
    count = 0;
    for (int n = 0; n < 200; n++) begin
      step_begin();
      send(3, 0, 0, 1, 1'b1, 1'b1);
      step_end();
    end
    idle(3);
    limit = int'(reserved) + CREDIT_SLOTS - 4 * int'(reserved);
    if (used[0][0] < limit - 4 || used[0][0] > limit)
      fail($sformatf("VC 0 of link 0 holds %0d credits, limit %0d", used[0][0], limit));
    $display("credit limit: %0d of %0d", used[0][0], limit);

    // the reserve of another VC stays open while the pool is full
    for (int n = 0; n < 8; n++) begin
      step_begin();
      send(3, 2, 0, 1, 1'b1, 1'b1);
      step_end();
    end
    idle(3);
    if (used[0][2] != int'(reserved))
      fail($sformatf("VC 2 of link 0 got %0d of its reserve %0d", used[0][2], reserved));

    // replay space: credits come back but space does not
    reload_link(2, '0);
    for (int n = 0; n < 160; n++) begin
      step_begin();
      send(1, n % NUM_VCS, 2, 1, 1'b1, 1'b1);
      for (int v = 0; v < NUM_VCS; v++)
        link_credit[2][v] = used[2][v] > 0;
      step_end();
    end
    idle(3);
    if (space[2] != 0)
      fail($sformatf("replay space of link 2 stopped at %0d", space[2]));

    // reload restores the counts from the snapshot
    link_up[2] = 1'b0;
    idle(8);
    reload_link(2, {8'd0, 8'd0, 8'd0, 8'd120});
    link_up[2] = 1'b1;
    idle(4);
    count = 0;
    for (int n = 0; n < 20; n++) begin
      step_begin();
      send(4, 0, 2, 1, 1'b1, 1'b1);
      step_end();
    end
    idle(3);
    if (used[2][0] != 120)
      fail($sformatf("VC 0 of link 2 granted past the reloaded counts: %0d", used[2][0]));

    // home agent not ready: no grants, counts at zero
    agent_up[1] = 1'b0;
    step_begin();
    send(0, 3, 5, 1, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[0] != 0)
      fail("grant to a home agent that is not ready");
    agent_up[1] = 1'b1;
    $display("space, reload and ready: %0d grants, %0d refusals", grants, refusals);

    // POOL EDGE
    // Link 0 at a reserve of 4 has a pool of 76. Each case starts one pool credit short of it,
    // and its answers are listed in request order.
    limit = CREDIT_SLOTS - 4 * int'(reserved);

    // a credit returned in the cycle of a pool grant makes room from the cycle after next
    reload_link(0, {8'd0, 8'd5, 8'd0, 8'(int'(reserved) + limit - 2)});
    idle(6);
    sequence_answers = "";
    step_begin();
    send(3, 0, 0, 1, 1'b1, 1'b1);
    link_credit[0][2] = 1'b1;
    step_end();
    for (int n = 0; n < 3; n++) begin
      step_begin();
      note_answer(3);
      if (n < 2)
        send(3, 0, 0, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "101")
      fail($sformatf("pool edge, credit back with the grant: answers %s, expected 101", sequence_answers));

    // a credit of the same VC returned while its grant is in the grant register counts from
    // the cycle after next
    reload_link(0, {8'd0, 8'd0, 8'd0, 8'(int'(reserved) + limit - 1)});
    idle(6);
    sequence_answers = "";
    step_begin();
    send(3, 0, 0, 1, 1'b1, 1'b1);
    step_end();
    for (int n = 0; n < 4; n++) begin
      step_begin();
      note_answer(3);
      if (n < 3)
        send(3, 0, 0, 1, 1'b1, 1'b1);
      if (n == 0)
        link_credit[0][0] = 1'b1;
      step_end();
    end
    if (sequence_answers != "1001")
      fail($sformatf("pool edge, credit back during the grant: answers %s, expected 1001", sequence_answers));
    if (used[0][0] != int'(reserved) + limit)
      fail($sformatf("VC 0 of link 0 holds %0d credits after the pool edge, not %0d", used[0][0],
                     int'(reserved) + limit));

    // grants from the reserve of VC 1 (input 4) next to pool grants of VC 0 (input 3)
    reload_link(0, {8'd0, 8'd0, 8'(int'(reserved) - 2), 8'(int'(reserved) + limit - 1)});
    idle(6);
    sequence_answers = "";
    step_begin();
    send(4, 1, 0, 1, 1'b1, 1'b1);
    asked = 4;
    step_end();
    for (int n = 0; n < 5; n++) begin
      step_begin();
      note_answer(asked);
      asked = n == 0 || n == 3 ? 3 : 4;
      if (n < 4)
        send(asked, asked == 3 ? 0 : 1, 0, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "11100")
      fail($sformatf("reserve and pool grants on one output: answers %s, expected 11100", sequence_answers));
    $display("pool edge: %0d grants, %0d refusals", grants, refusals);

    // one output VC granted in consecutive cycles, through its reserve into the pool
    reload_link(1, '0);
    idle(6);
    sequence_answers = "";
    for (int n = 0; n < 13; n++) begin
      step_begin();
      if (n > 0)
        note_answer(0);
      if (n < 12)
        send(0, 2, 1, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "111111111111")
      fail($sformatf("back-to-back requests of one output VC: answers %s", sequence_answers));

    // a reservation of VC 3 stays while its input (2) is granted VC 2 of the same output, and a
    // header of input 1 no older than the kept age cannot take it over
    reload_link(1, '0);
    idle(6);
    sequence_answers = "";
    step_begin();
    send(5, 3, 1, 0, 1'b1, 1'b0);
    asked = 5;
    step_end();
    for (int n = 0; n < 6; n++) begin
      step_begin();
      note_answer(asked);
      case (n)
        0: send(2, 3, 1, 0, 1'b1, 1'b1);
        1: send(2, 2, 1, 0, 1'b1, 1'b1);
        2: send(5, 3, 1, 0, 1'b0, 1'b1);
        3: send(1, 3, 1, 0, 1'b1, 1'b1);
        4: send(2, 3, 1, 0, 1'b1, 1'b1);
        default: ;
      endcase
      for (int i = 0; i < NUM_PORTS; i++)
        if (req_valid[i])
          asked = i;
      step_end();
    end
    if (sequence_answers != "101101")
      fail($sformatf("reservation next to a grant of its input: answers %s, expected 101101", sequence_answers));

    // The holder (input 4) renews the kept age from 1 to 2 in the cycle in which input 3, tied
    // at age 2 and first in the round robin, is refused beside it, so input 3 does not take the
    // reservation over.
    reload_link(1, '0);
    idle(6);
    step_begin();
    send(0, 2, 1, 0, 1'b1, 1'b0);
    step_end();
    step_begin();
    send(4, 2, 1, 1, 1'b1, 1'b1);
    step_end();
    idle(3);
    step_begin();
    send(4, 2, 1, 2, 1'b1, 1'b1);
    send(3, 2, 1, 2, 1'b1, 1'b1);
    step_end();
    step_begin();
    send(0, 2, 1, 0, 1'b0, 1'b1);
    step_end();
    step_begin();
    send(4, 2, 1, 2, 1'b1, 1'b1);
    send(3, 2, 1, 2, 1'b1, 1'b1);
    step_end();
    answers();
    if (answer_of[4] != 1 || answer_of[3] != 0)
      fail("tied header took the reservation over from its holder in the cycle of a renewal");

    // The holder (input 5, kept age 1) is granted at age 3 while input 2 is refused at age 2.
    // Input 2 is older than the kept age and takes the reservation over, so a header of input 1
    // is refused on the free output VC.
    step_begin();
    send(0, 2, 1, 0, 1'b1, 1'b0);
    step_end();
    step_begin();
    send(5, 2, 1, 1, 1'b1, 1'b1);
    step_end();
    step_begin();
    send(0, 2, 1, 0, 1'b0, 1'b1);
    step_end();
    sequence_answers = "";
    step_begin();
    send(5, 2, 1, 3, 1'b1, 1'b1);
    send(2, 2, 1, 2, 1'b1, 1'b1);
    step_end();
    for (int n = 0; n < 3; n++) begin
      step_begin();
      if (n == 0)
        sequence_answers = {grant_ok[5] ? "1" : "0", grant_ok[2] ? "1" : "0"};
      else
        note_answer(n == 1 ? 1 : 2);
      if (n == 0)
        send(1, 2, 1, 0, 1'b1, 1'b1);
      else if (n == 1)
        send(2, 2, 1, 2, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "1001")
      fail($sformatf("takeover in the cycle of the holder's grant: answers %s, expected 1001", sequence_answers));
    $display("renewal and takeover of a reservation: %0d grants, %0d refusals", grants, refusals);

    // RESERVED from 4 to 6: no grant in the first cycle of the new copy, then the new reserve
    // with the pool closed
    reload_link(1, {8'd0, 8'd0, 8'd0, 8'd5});
    idle(6);
    reserved_next = 4'd6;
    step_begin();
    step_end();
    sequence_answers = "";
    step_begin();
    send(0, 1, 1, 1, 1'b1, 1'b1);
    step_end();
    for (int n = 0; n < 3; n++) begin
      step_begin();
      note_answer(0);
      if (n < 2)
        send(0, 0, 1, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "010")
      fail($sformatf("RESERVED write: answers %s, expected 010", sequence_answers));
    reserved_next = 4'd4;
    idle(8);
    reload_link(0, '0);
    reload_link(1, '0);
    $display("consecutive grants and reservations: %0d grants, %0d refusals", grants, refusals);

    // RESERVED WRITE AND RELOAD TIMING
    // Requests from cycle w + 1, in which the register shows the new value. VC 0 of link 1 is
    // above both reserves and takes only pool credits. VC 1 of link 2 starts one below the old
    // reserve. Nothing is granted in w + 2, the new reserve applies from w + 3 and the pool is
    // closed from w + 2 to w + 7. After a reload pulse the pool is closed for six cycles.
    for (int l = 0; l < NUM_LINKS; l++)
      reload_link(l, '0);
    settle();
    reload_link(1, {8'd0, 8'd0, 8'd0, 8'd10});
    reload_link(2, {8'd0, 8'd0, 8'd3, 8'd0});
    idle(6);
    reserved_next = 4'd6;
    sequence_answers = "";
    reserve_answers = "";
    for (int n = 0; n < 10; n++) begin
      step_begin();
      if (n > 0) begin
        note_answer(0);
        reserve_answers = {reserve_answers, grant_ok[2] ? "1" : "0"};
      end
      if (n < 9) begin
        send(0, 0, 1, 1, 1'b1, 1'b1);
        send(2, 1, 2, 1, 1'b1, 1'b1);
      end
      step_end();
    end
    if (sequence_answers != "100000011" || reserve_answers != "101100011")
      fail($sformatf("RESERVED write from w + 1: pool answers %s, expected 100000011, reserve answers %s, expected 101100011",
                     sequence_answers, reserve_answers));
    reserved_next = 4'd4;
    idle(8);
    reload_link(1, {8'd0, 8'd0, 8'd0, 8'd10});
    sequence_answers = "";
    for (int n = 0; n < 9; n++) begin
      step_begin();
      if (n > 0)
        note_answer(0);
      if (n < 8)
        send(0, 0, 1, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "00000011")
      fail($sformatf("pool after a reload: answers %s, expected 00000011", sequence_answers));
    $display("RESERVED write and reload timing: %0d grants, %0d refusals", grants, refusals);

    // LATE RETURNS
    // Link 3 comes up in the cycle after its reload pulse, which the counts take only at the end
    // of that cycle. The old counts are zero and the snapshot holds VC 1 at its reserve and VC 0
    // over the whole pool, so a header of VC 1 is refused in both cycles and one of VC 2 then
    // takes a reserve credit.
    for (int l = 0; l < NUM_LINKS; l++)
      reload_link(l, '0);
    settle();
    link_up[3] = 1'b0;
    idle(8);
    reload_link(3, {8'd0, 8'd0, 8'(int'(reserved)), 8'(int'(reserved) + limit)});
    link_up[3] = 1'b1;
    sequence_answers = "";
    for (int n = 0; n < 4; n++) begin
      step_begin();
      if (n > 0)
        note_answer(1);
      if (n < 2)
        send(1, 1, 3, 1, 1'b1, 1'b1);
      else if (n == 2)
        send(1, 2, 3, 1, 1'b1, 1'b1);
      step_end();
    end
    if (sequence_answers != "001")
      fail($sformatf("link up a cycle after its reload: answers %s, expected 001", sequence_answers));
    reload_link(3, '0);
    idle(2);
    settle();

    // Home agent 0 returns a credit of VC 1 in its last cycle without ready. Its counts start at
    // zero all the same, so VC 1 keeps its whole reserve after VC 0 has filled the pool.
    agent_up[0] = 1'b0;
    idle(2);
    step_begin();
    agent_credit[0] = 4'b0010;
    step_end();
    for (int n = 0; n < HA_SLOTS; n++) begin
      step_begin();
      agent_up[0] = 1'b1;
      send(2, n < HA_SLOTS - 8 ? 0 : 1, 4, 1, 1'b1, 1'b1);
      step_end();
    end
    idle(3);
    if (used[4][0] != HA_SLOTS - 3 * int'(reserved) || used[4][1] != int'(reserved))
      fail($sformatf("home agent 0 holds %0d and %0d credits on VC 0 and 1 after a credit while not ready, expected %0d and %0d",
                     used[4][0], used[4][1], HA_SLOTS - 3 * int'(reserved), int'(reserved)));
    agent_up[0] = 1'b0;
    idle(2);
    agent_up[0] = 1'b1;
    $display("late returns: %0d grants, %0d refusals", grants, refusals);

    // RESERVED RAISED UNDER HELD CREDITS
    // Link 0 holds CREDIT_SLOTS credits, VC 0 its reserve and the whole pool and VC 1 to 3 their
    // reserve. After the raise VC 1 to 3 are below the new reserve, but nothing may be granted
    // until credits of VC 0 return, and then only up to CREDIT_SLOTS again.
    for (int l = 0; l < NUM_LINKS; l++)
      reload_link(l, '0);
    settle();
    for (int step = 0; step < 2; step++) begin
      int old_reserve;
      int new_reserve;
      int most;
      old_reserve = step == 0 ? 1 : 4;
      new_reserve = step == 0 ? 15 : 5;
      reserved_next = 4'(old_reserve);
      idle(8);
      reload_link(0, {8'(old_reserve), 8'(old_reserve), 8'(old_reserve), 8'(CREDIT_SLOTS - 3 * old_reserve)});
      idle(6);
      reserved_next = 4'(new_reserve);
      most = 0;
      for (int n = 0; n < 100; n++) begin
        step_begin();
        for (int i = 1; i < NUM_VCS; i++)
          send(i, i, 0, 1, 1'b1, 1'b1);
        if (n >= 40 && n < 60)
          link_credit[0][0] = 1'b1;
        step_end();
        if (total_used(0) > most)
          most = total_used(0);
        if (n == 39 && total_used(0) != CREDIT_SLOTS)
          fail($sformatf("RESERVED from %0d to %0d: link 0 holds %0d credits before any returned, expected %0d",
                         old_reserve, new_reserve, total_used(0), CREDIT_SLOTS));
      end
      idle(3);
      if (most > CREDIT_SLOTS || total_used(0) != CREDIT_SLOTS)
        fail($sformatf("RESERVED from %0d to %0d: link 0 held up to %0d credits and ends at %0d, limit %0d",
                       old_reserve, new_reserve, most, total_used(0), CREDIT_SLOTS));
      $display("RESERVED from %0d to %0d under held credits: at most %0d, then %0d %0d %0d %0d", old_reserve, new_reserve, most,
               used[0][0], used[0][1], used[0][2], used[0][3]);
    end
    reserved_next = 4'd4;
    idle(8);
    reload_link(0, '0);

    // random traffic on all inputs
    for (int l = 0; l < NUM_LINKS; l++)
      reload_link(l, '0);
    settle();
    random_traffic(3000, 70);
    reserved_next = 4'd1;
    random_traffic(1000, 70);
    reserved_next = 4'd9;
    random_traffic(1000, 90);
    idle(5);

    if (errors == 0)
      $display("PASS tb_allocator: %0d grants, %0d refusals", grants, refusals);
    else
      $display("FAIL tb_allocator: %0d errors", errors);
    $finish;
  end

endmodule
