// Switch allocator: oldest header first per output, credits, replay space and output-VC ownership.
module allocator
  import router_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // REQUESTS, from the inputs' request registers
  input  logic [NUM_PORTS-1:0]                req_valid,
  input  logic [NUM_PORTS-1:0][1:0]           req_vc,
  input  logic [NUM_PORTS-1:0][2:0]           req_out,
  input  logic [NUM_PORTS-1:0][7:0]           req_age,
  input  logic [NUM_PORTS-1:0]                req_head,
  input  logic [NUM_PORTS-1:0]                req_tail,
  input  logic [NUM_PORTS-1:0]                req_epoch,

  // GRANT REGISTER
  output logic [NUM_PORTS-1:0]                grant_valid,
  output logic [NUM_PORTS-1:0]                grant_ok,
  output logic [NUM_PORTS-1:0][1:0]           grant_vc,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_select,  // per output, one-hot input

  // LINK OUTPUTS
  input  logic [NUM_LINKS-1:0]                link_up,
  input  logic [NUM_LINKS-1:0][NUM_VCS-1:0]   link_credit,
  input  logic [NUM_LINKS-1:0]                link_space,
  input  logic [NUM_LINKS-1:0]                link_reload,
  input  logic [NUM_LINKS-1:0][31:0]          link_reload_occ,

  // HOME-AGENT OUTPUTS
  input  logic [1:0]                          agent_up,
  input  logic [1:0][NUM_VCS-1:0]             agent_credit,

  input  logic [3:0]                          reserved
);

  localparam int IN_W = 3;

  // RESERVE COPY
  // The register block sits at the west end, so its value is copied here before it reaches
  // the credit checks. The may-send bits for the first cycle with a new copy were made with
  // the old value, so nothing is granted in that cycle.
  logic [3:0]                      reserve_local_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserve_local_q <= 4'(RESERVED_DEFAULT);
    else
      reserve_local_q <= reserved;
  end

  // PORT ARRAYS
  logic [NUM_VCS-1:0]              credit_in [NUM_PORTS];
  logic [7:0]                      reload_count [NUM_LINKS][NUM_VCS];

  // RETURNS, one cycle late
  // Registers with a reset and a hold are packed. Yosys takes an unpacked array for a memory
  // and rebuilds the reset of its last element in logic that can keep an unknown start value
  // through reset in a four-state simulation of the netlist.
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] returned_q;               // credits
  logic [NUM_LINKS-1:0]            space_returned_q;           // replay slots
  logic [NUM_LINKS-1:0]            reload_q;
  logic [NUM_LINKS-1:0][31:0]      reload_occupancy_q;

  // GRANT REGISTER
  logic [NUM_PORTS-1:0]            answer_valid_q;
  logic [NUM_PORTS-1:0]            answer_ok_q;
  logic [NUM_PORTS-1:0][1:0]       answer_vc_q;
  logic [NUM_PORTS-1:0]            answer_epoch_q;
  logic [NUM_PORTS-1:0]            answer_to_q [NUM_PORTS];     // output, one-hot
  logic [NUM_VCS-1:0]              answer_on_q [NUM_PORTS];     // VC, one-hot
  logic [NUM_PORTS-1:0]            answer_head_q;
  logic [NUM_PORTS-1:0]            answer_tail_q;
  logic [NUM_PORTS-1:0]            answer_candidate_q;
  logic [NUM_PORTS-1:0]            answer_rival_q [NUM_PORTS];
  logic [7:0]                      answer_age_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]            answer_over_kept_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]            answer_over_renewed_q [NUM_PORTS];

  // STATE, one cycle behind the grant register
  logic [NUM_VCS-1:0]              owned_q [NUM_PORTS];
  logic [IN_W-1:0]                 owner_q [NUM_PORTS][NUM_VCS];
  logic [7:0]                      used_q [NUM_PORTS][NUM_VCS];
  logic [NUM_LINKS-1:0][7:0]       space_q;                    // packed, like the returns
  logic [NUM_VCS-1:0]              blocked_q [NUM_PORTS];
  logic [NUM_VCS-1:0]              blocked_epoch_q [NUM_PORTS];
  logic [IN_W-1:0]                 turn_q [NUM_PORTS];

  // STATE WITH THE GRANT REGISTER APPLIED
  logic [NUM_PORTS-1:0]            selected [NUM_PORTS];
  logic [NUM_PORTS-1:0]            granted;
  logic [IN_W-1:0]                 granted_input [NUM_PORTS];
  logic [NUM_PORTS-1:0]            granted_head;
  logic [NUM_PORTS-1:0]            granted_tail;
  logic [NUM_VCS-1:0]              taken [NUM_PORTS];
  logic [NUM_VCS-1:0]              owned [NUM_PORTS];
  logic [IN_W-1:0]                 owner [NUM_PORTS][NUM_VCS];
  logic [7:0]                      used_d [NUM_PORTS][NUM_VCS];
  logic [NUM_VCS-1:0]              blocked [NUM_PORTS];
  logic [NUM_VCS-1:0]              blocked_epoch [NUM_PORTS];
  logic [IN_W-1:0]                 turn [NUM_PORTS];

  // MAY-SEND BITS, from the next counts of the cycle before
  logic [NUM_VCS-1:0]              below_q [NUM_PORTS];        // count below the reserve
  logic [NUM_VCS-1:0]              below_after_q [NUM_PORTS];  // and still after one more grant
  logic [NUM_VCS-1:0]              above_q [NUM_PORTS];        // count above the reserve
  logic [NUM_PORTS-1:0]            pool_open_q;                // pool room for one grant
  logic [NUM_PORTS-1:0]            pool_open_after_q;          // and for one more
  logic [NUM_PORTS-1:0]            room_q;                     // replay slot for one grant
  logic [NUM_PORTS-1:0]            room_after_q;               // and for one more
  logic [NUM_PORTS-1:0]            total_open_q;               // total below the receiver's slots
  logic [NUM_PORTS-1:0]            total_open_after_q;         // and still after one more grant

  // ELIGIBILITY
  logic [NUM_PORTS-1:0]            up;
  logic [NUM_PORTS-1:0]            grown;
  logic [NUM_PORTS-1:0]            pool_open;
  logic [NUM_PORTS-1:0]            room;
  logic [NUM_PORTS-1:0]            total_open;
  logic [NUM_VCS-1:0]              may_send [NUM_PORTS];
  logic [NUM_VCS-1:0]              header_ok [NUM_PORTS];
  logic [NUM_VCS-1:0]              body_ok [NUM_PORTS];
  logic [NUM_PORTS-1:0]            prefer [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0]            eligible;
  logic [NUM_PORTS-1:0]            older [NUM_PORTS];
  logic [NUM_PORTS-1:0]            same_age [NUM_PORTS];
  logic [NUM_PORTS-1:0]            beats [NUM_PORTS];
  logic [NUM_PORTS-1:0]            win;
  logic [NUM_PORTS-1:0]            fresh;
  logic [NUM_PORTS-1:0]            candidate;
  logic [NUM_PORTS-1:0]            rival [NUM_PORTS];

  // RESERVATIONS
  logic [NUM_VCS-1:0]              reserved_q [NUM_PORTS];
  logic [IN_W-1:0]                 reserver_q [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][7:0] refused_age_q;       // per input VC, packed like the returns
  logic [7:0]                      refused_age [NUM_PORTS][NUM_VCS];
  logic [7:0]                      kept_age [NUM_PORTS][NUM_PORTS];
  logic [NUM_PORTS-1:0]            over_kept [NUM_PORTS];
  logic [NUM_PORTS-1:0]            over_renewed [NUM_PORTS];
  logic [NUM_PORTS-1:0]            beyond [NUM_PORTS];         // older than the other input's kept age
  logic [NUM_PORTS-1:0]            best_refused;
  logic [NUM_PORTS-1:0]            claim [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0]            newcomer [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0]            reserver_is [NUM_PORTS][NUM_VCS];
  logic [NUM_VCS-1:0]              released [NUM_PORTS];
  logic [NUM_VCS-1:0]              staying [NUM_PORTS];
  logic [NUM_VCS-1:0]              held [NUM_PORTS];
  logic [IN_W-1:0]                 reserver [NUM_PORTS][NUM_VCS];
  logic [NUM_PORTS-1:0]            allowed [NUM_PORTS][NUM_VCS];

  // NEXT COUNTS
  logic [NUM_VCS-1:0]              rising [NUM_PORTS];
  logic [NUM_VCS-1:0]              falling [NUM_PORTS];
  logic signed [9:0]               threshold [5];              // next reserve - k + 2
  logic [4:0]                      less [NUM_PORTS][NUM_VCS];  // count + k - 2 < next reserve
  logic [2:0]                      reload_less [NUM_LINKS][NUM_VCS];
  logic [NUM_VCS-1:0]              below_d [NUM_PORTS];
  logic [NUM_VCS-1:0]              below_after_d [NUM_PORTS];
  logic [NUM_VCS-1:0]              above_d [NUM_PORTS];
  logic [NUM_PORTS-1:0]            room_d;
  logic [NUM_PORTS-1:0]            room_after_d;

  // TOTAL
  logic [9:0]                      total_q [NUM_PORTS];
  logic [2:0]                      return_count [NUM_PORTS];
  logic [9:0]                      reload_total [NUM_LINKS];
  logic [6:0]                      total_less [NUM_PORTS];     // total < slots + k - 2
  logic [9:0]                      total_d [NUM_PORTS];
  logic [NUM_PORTS-1:0]            total_open_d;
  logic [NUM_PORTS-1:0]            total_open_after_d;

  // POOL
  logic [3:0]                      pool_reserved_q;
  logic                            pool_restart;
  logic [7:0]                      pool_used_q [NUM_PORTS];
  logic [2:0]                      sum_vc_q [NUM_PORTS];
  logic [NUM_PORTS-1:0]            summed_q;
  logic [NUM_VCS-1:0]              grows [NUM_PORTS];
  logic [NUM_VCS-1:0]              shrinks [NUM_PORTS];
  logic [NUM_VCS-1:0]              counted [NUM_PORTS];
  logic [NUM_PORTS-1:0]            grow;
  logic [2:0]                      shrink_count [NUM_PORTS];
  logic [7:0]                      pool_limit [NUM_PORTS];
  logic [6:0]                      pool_less [NUM_PORTS];      // pool < limit + k - 2
  logic [7:0]                      sum_count [NUM_PORTS];
  logic [8:0]                      sum_over [NUM_PORTS];
  logic [7:0]                      adding [NUM_PORTS];
  logic [7:0]                      pool_used_d [NUM_PORTS];
  logic [NUM_PORTS-1:0]            pool_open_d;
  logic [NUM_PORTS-1:0]            pool_open_after_d;

  // PORT ARRAYS
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    assign credit_in[l] = link_credit[l];
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      assign reload_count[l][v] = reload_occupancy_q[l][8 * v +: 8];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_agent
    assign credit_in[NUM_LINKS + h] = agent_credit[h];
  end

  // RETURNS
  // Credits, replay slots and reloads are registered here before any count sees them, because
  // the partitions' wires across the strip leave no time for an adder behind them. Each counts
  // one cycle after it arrives, which can only overstate a count. A home agent's credits are
  // dropped while it is not ready, as its counts are then held at zero, so that a late one
  // cannot take a count below zero when ready rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= '0;
      space_returned_q <= '0;
      reload_q <= '0;
    end
    else begin
      for (int o = 0; o < NUM_PORTS; o++)
        returned_q[o] <= o < NUM_LINKS || agent_up[o % 2] ? credit_in[o] : '0;
      space_returned_q <= link_space;
      reload_q <= link_reload;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reload_occupancy_q <= '0;
    else begin
      for (int l = 0; l < NUM_LINKS; l++)
        if (link_reload[l])
          reload_occupancy_q[l] <= link_reload_occ[l];
    end
  end

  // GRANTS OF THE CYCLE BEFORE
  // An output has at most one winner, so the grant's fields are gathered by OR rather than
  // by a priority chain.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++)
        selected[o][i] = answer_ok_q[i] && answer_to_q[i][o];
      granted[o] = |selected[o];
      granted_head[o] = |(selected[o] & answer_head_q);
      granted_tail[o] = |(selected[o] & answer_tail_q);
      granted_input[o] = '0;
      taken[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        granted_input[o] = granted_input[o] | (selected[o][i] ? IN_W'(i) : '0);
        taken[o] = taken[o] | (selected[o][i] ? answer_on_q[i] : '0);
      end
    end

  // An output VC is owned from its header's grant to its tail's grant.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        owned[o][v] = owned_q[o][v];
        owner[o][v] = owner_q[o][v];
        if (taken[o][v] && granted_tail[o])
          owned[o][v] = 1'b0;
        else if (taken[o][v] && granted_head[o]) begin
          owned[o][v] = 1'b1;
          owner[o][v] = granted_input[o];
        end
      end

  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      turn[o] = granted[o] ? (granted_input[o] == IN_W'(NUM_PORTS - 1) ? '0 : granted_input[o] + 1'b1) : turn_q[o];

  // Once refused, an input VC stays refused for the epoch of the refused request.
  always_comb
    for (int i = 0; i < NUM_PORTS; i++)
      for (int v = 0; v < NUM_VCS; v++) begin
        blocked[i][v] = blocked_q[i][v];
        blocked_epoch[i][v] = blocked_epoch_q[i][v];
        if (answer_valid_q[i] && answer_vc_q[i] == 2'(v)) begin
          blocked[i][v] = !answer_ok_q[i];
          blocked_epoch[i][v] = answer_epoch_q[i];
        end
      end

  // ELIGIBILITY OF EACH OUTPUT VC
  // The credit, pool and replay checks were registered from the next counts of the cycle
  // before. Those counts lack only the grant in the grant register, which picks the bit.
  // A link's counts take its snapshot one cycle after the reload pulse, and its link-up level
  // may rise in that cycle, so nothing is granted to it then.
  assign up = {agent_up, link_up & ~reload_q};

  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      grown[o] = |(taken[o] & ~below_q[o]);
      pool_open[o] = grown[o] ? pool_open_after_q[o] : pool_open_q[o];
      room[o] = granted[o] ? room_after_q[o] : room_q[o];
      total_open[o] = granted[o] ? total_open_after_q[o] : total_open_q[o];
      for (int v = 0; v < NUM_VCS; v++) begin
        may_send[o][v] = up[o] && !pool_restart && room[o]
                      && (pool_open[o] || (total_open[o] && (taken[o][v] ? below_after_q[o][v] : below_q[o][v])));
        header_ok[o][v] = may_send[o][v] && !owned[o][v];
        body_ok[o][v] = may_send[o][v] && owned[o][v];
      end
    end

  // Round robin among equal ages: the input after the last winner comes first.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      for (int i = 0; i < NUM_PORTS; i++)
        for (int j = 0; j < NUM_PORTS; j++)
          prefer[o][i][j] = rank(i, turn[o]) < rank(j, turn[o]);

  // ARBITRATION
  // Each pair of requests is compared once, and a request wins when no other eligible request
  // for its output beats it.
  always_comb
    for (int i = 0; i < NUM_PORTS; i++) begin
      fresh[i] = !(blocked[i][req_vc[i]] && blocked_epoch[i][req_vc[i]] == req_epoch[i]);
      eligible[i] = req_valid[i]
                 && req_out[i] < 3'(NUM_PORTS)
                 && fresh[i]
                 && (req_head[i] ? header_ok[req_out[i]][req_vc[i]] && allowed[req_out[i]][req_vc[i]][i]
                                 : body_ok[req_out[i]][req_vc[i]] && owner[req_out[i]][req_vc[i]] == IN_W'(i));
    end

  always_comb
    for (int i = 0; i < NUM_PORTS; i++)
      for (int j = 0; j < NUM_PORTS; j++)
        if (j > i) begin
          older[i][j] = req_age[i] > req_age[j];
          same_age[i][j] = req_age[i] == req_age[j];
        end
        else if (j < i) begin
          older[i][j] = !older[j][i] && !same_age[j][i];
          same_age[i][j] = same_age[j][i];
        end
        else begin
          older[i][j] = 1'b0;
          same_age[i][j] = 1'b1;
        end

  always_comb
    for (int i = 0; i < NUM_PORTS; i++)
      for (int j = 0; j < NUM_PORTS; j++)
        beats[i][j] = older[i][j] || (same_age[i][j] && prefer[req_out[i]][i][j]);

  always_comb
    for (int i = 0; i < NUM_PORTS; i++) begin
      win[i] = eligible[i];
      for (int j = 0; j < NUM_PORTS; j++)
        if (j != i && eligible[j] && req_out[j] == req_out[i] && !beats[i][j])
          win[i] = 1'b0;
    end

  // RESERVATIONS
  // A refused VC asks again only every fourth cycle and could miss each cycle in which its
  // output VC is free, so a header refused in its epoch reserves its output VC, free or
  // owned. Reserving only a free output VC still starved a header against back-to-back
  // packets of another input. The reservation keeps the age of its holder's last refused
  // request, and another input's refused header takes it over only when strictly older,
  // also in the cycle in which the holder is granted. Handing it to whoever was refused in
  // that cycle let two inputs pass it between them while a third waited for ever. The
  // candidates, the requests ranked above them and the age compares are noted with the grant
  // register, so that only the grants are left to resolve in the next cycle.
  always_comb
    for (int i = 0; i < NUM_PORTS; i++) begin
      candidate[i] = req_valid[i] && req_head[i] && fresh[i];
      for (int j = 0; j < NUM_PORTS; j++)
        rival[i][j] = j != i && candidate[j] && req_out[j] == req_out[i] && req_vc[j] == req_vc[i] && !beats[i][j];
    end

  // An input VC holds at most one reservation, that of its head header, so the age is kept
  // per input VC as that of its last refused header.
  always_comb
    for (int i = 0; i < NUM_PORTS; i++)
      for (int v = 0; v < NUM_VCS; v++)
        refused_age[i][v] = answer_candidate_q[i] && !answer_ok_q[i] && answer_on_q[i][v] ? answer_age_q[i]
                                                                                         : refused_age_q[i][v];

  // Each request is compared with the kept age of every other input on its VC, and also with
  // that input's request of the same cycle, which renews the age if it is refused.
  always_comb
    for (int i = 0; i < NUM_PORTS; i++)
      for (int j = 0; j < NUM_PORTS; j++) begin
        kept_age[i][j] = '0;
        for (int v = 0; v < NUM_VCS; v++)
          kept_age[i][j] = kept_age[i][j] | (req_vc[i] == 2'(v) ? refused_age[j][v] : '0);
        over_kept[i][j] = j != i && req_age[i] > kept_age[i][j];
        over_renewed[i][j] = candidate[j] && req_out[j] == req_out[i] && req_vc[j] == req_vc[i] ? older[i][j]
                                                                                              : over_kept[i][j];
      end

  always_comb
    for (int i = 0; i < NUM_PORTS; i++) begin
      best_refused[i] = answer_candidate_q[i] && !answer_ok_q[i] && !(|(answer_rival_q[i] & ~answer_ok_q));
      beyond[i] = (answer_over_kept_q[i] & answer_ok_q) | (answer_over_renewed_q[i] & ~answer_ok_q);
    end

  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          reserver_is[o][v][i] = reserver_q[o][v] == IN_W'(i);
          claim[o][v][i] = best_refused[i] && answer_to_q[i][o] && answer_on_q[i][v];
        end
        for (int i = 0; i < NUM_PORTS; i++)
          newcomer[o][v][i] = claim[o][v][i] && (!reserved_q[o][v] || |(beyond[i] & reserver_is[o][v]));
        released[o][v] = |(selected[o] & answer_head_q & reserver_is[o][v]) && taken[o][v];
        staying[o][v] = reserved_q[o][v] && !released[o][v];
        held[o][v] = |newcomer[o][v] || staying[o][v];
        if (|newcomer[o][v])
          allowed[o][v] = newcomer[o][v];
        else if (staying[o][v])
          allowed[o][v] = reserver_is[o][v];
        else
          allowed[o][v] = '1;
        reserver[o][v] = reserver_q[o][v];
        for (int i = 0; i < NUM_PORTS; i++)
          if (newcomer[o][v][i])
            reserver[o][v] = IN_W'(i);
      end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++)
        reserved_q[o] <= '0;
      refused_age_q <= '0;
    end
    else begin
      for (int o = 0; o < NUM_PORTS; o++)
        reserved_q[o] <= held[o];
      for (int i = 0; i < NUM_PORTS; i++)
        for (int v = 0; v < NUM_VCS; v++)
          refused_age_q[i][v] <= refused_age[i][v];
    end
  end

  always_ff @(posedge clk)
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++)
        reserver_q[o][v] <= reserver[o][v];

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= '0;
      answer_ok_q <= '0;
    end
    else begin
      answer_valid_q <= req_valid;
      answer_ok_q <= win;
    end
  end

  always_ff @(posedge clk) begin
    answer_vc_q <= req_vc;
    answer_epoch_q <= req_epoch;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++)
        answer_to_q[i][o] <= req_out[i] == 3'(o);
      for (int v = 0; v < NUM_VCS; v++)
        answer_on_q[i][v] <= req_vc[i] == 2'(v);
    end
    answer_head_q <= req_head;
    answer_tail_q <= req_tail;
    answer_candidate_q <= candidate;
    for (int i = 0; i < NUM_PORTS; i++) begin
      answer_rival_q[i] <= rival[i];
      answer_age_q[i] <= req_age[i];
      answer_over_kept_q[i] <= over_kept[i];
      answer_over_renewed_q[i] <= over_renewed[i];
    end
  end

  assign grant_valid = answer_valid_q;
  assign grant_ok = answer_ok_q;
  assign grant_vc = answer_vc_q;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_select
    assign grant_select[o] = selected[o];
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        owned_q[o] <= '0;
        turn_q[o] <= '0;
        blocked_q[o] <= '0;
      end
    end
    else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        owned_q[o] <= owned[o];
        turn_q[o] <= turn[o];
        blocked_q[o] <= blocked[o];
      end
    end
  end

  always_ff @(posedge clk)
    for (int o = 0; o < NUM_PORTS; o++) begin
      blocked_epoch_q[o] <= blocked_epoch[o];
      for (int v = 0; v < NUM_VCS; v++)
        owner_q[o][v] <= owner[o][v];
    end

  // CREDITS AND REPLAY SPACE
  // A link's counts are loaded from the partner's snapshot at its reload, and a home agent's
  // are zero while it is not ready.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        rising[o][v] = taken[o][v] && !returned_q[o][v];
        falling[o][v] = returned_q[o][v] && !taken[o][v];
        used_d[o][v] = used_q[o][v];
        if (rising[o][v])
          used_d[o][v] = used_q[o][v] + 1'b1;
        else if (falling[o][v])
          used_d[o][v] = used_q[o][v] - 1'b1;
      end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++)
        for (int v = 0; v < NUM_VCS; v++)
          used_q[o][v] <= '0;
      for (int l = 0; l < NUM_LINKS; l++)
        space_q[l] <= 8'(REPLAY_SLOTS);
    end
    else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        for (int v = 0; v < NUM_VCS; v++)
          if (reload_q[l])
            used_q[l][v] <= reload_count[l][v];
          else
            used_q[l][v] <= used_d[l][v];
        if (reload_q[l])
          space_q[l] <= 8'(REPLAY_SLOTS);
        else if (granted[l] && !space_returned_q[l])
          space_q[l] <= space_q[l] - 1'b1;
        else if (space_returned_q[l] && !granted[l])
          space_q[l] <= space_q[l] + 1'b1;
      end
      for (int h = 0; h < 2; h++)
        for (int v = 0; v < NUM_VCS; v++)
          if (!agent_up[h])
            used_q[NUM_LINKS + h][v] <= '0;
          else
            used_q[NUM_LINKS + h][v] <= used_d[NUM_LINKS + h][v];
    end
  end

  // NEXT COUNTS AGAINST THE RESERVE
  // A count moves by at most one a cycle, so the present count is compared with the reserve
  // at each offset and the move only picks the result. The offsets are taken off the reserve,
  // where every count shares them.
  always_comb
    for (int k = 0; k < 5; k++)
      threshold[k] = $signed({6'd0, reserve_local_q}) - 10'(k - 2);

  always_comb
    for (int o = 0; o < NUM_PORTS; o++)
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int k = 0; k < 5; k++)
          less[o][v][k] = $signed({2'b00, used_q[o][v]}) < threshold[k];
        if (rising[o][v]) begin
          below_d[o][v] = less[o][v][3];
          below_after_d[o][v] = less[o][v][4];
          above_d[o][v] = !less[o][v][2];
        end
        else if (falling[o][v]) begin
          below_d[o][v] = less[o][v][1];
          below_after_d[o][v] = less[o][v][2];
          above_d[o][v] = !less[o][v][0];
        end
        else begin
          below_d[o][v] = less[o][v][2];
          below_after_d[o][v] = less[o][v][3];
          above_d[o][v] = !less[o][v][1];
        end
        if (o < NUM_LINKS) begin
          for (int k = 0; k < 3; k++)
            reload_less[o % NUM_LINKS][v][k] = $signed({2'b00, reload_count[o % NUM_LINKS][v]}) < threshold[k + 1];
          if (reload_q[o % NUM_LINKS]) begin
            below_d[o][v] = reload_less[o % NUM_LINKS][v][1];
            below_after_d[o][v] = reload_less[o % NUM_LINKS][v][2];
            above_d[o][v] = !reload_less[o % NUM_LINKS][v][0];
          end
        end
        else if (!agent_up[o % 2]) begin
          below_d[o][v] = threshold[2] > 10'sd0;
          below_after_d[o][v] = threshold[3] > 10'sd0;
          above_d[o][v] = 1'b0;
        end
      end

  // Replay space moves by at most one slot a cycle as well.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      room_d[o] = 1'b1;
      room_after_d[o] = 1'b1;
      if (o < NUM_LINKS && !reload_q[o % NUM_LINKS]) begin
        if (granted[o] && !space_returned_q[o % NUM_LINKS]) begin
          room_d[o] = space_q[o % NUM_LINKS] > 8'd1;
          room_after_d[o] = space_q[o % NUM_LINKS] > 8'd2;
        end
        else if (space_returned_q[o % NUM_LINKS] && !granted[o]) begin
          room_after_d[o] = space_q[o % NUM_LINKS] != 8'd0;
        end
        else begin
          room_d[o] = space_q[o % NUM_LINKS] != 8'd0;
          room_after_d[o] = space_q[o % NUM_LINKS] > 8'd1;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        below_q[o] <= '1;
        below_after_q[o] <= {NUM_VCS{RESERVED_DEFAULT > 1}};
        above_q[o] <= '0;
      end
      room_q <= '1;
      room_after_q <= '1;
    end
    else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        below_q[o] <= below_d[o];
        below_after_q[o] <= below_after_d[o];
        above_q[o] <= above_d[o];
      end
      room_q <= room_d;
      room_after_q <= room_after_d;
    end
  end

  // TOTAL COUNT
  // A grant from a reserve also needs the output's total below the receiver's slots. At a
  // constant RESERVED the pool already keeps it there, but after a raise the flits held above the
  // new reserve can exceed the new pool. The total moves by one grant and up to four credits a
  // cycle, so it is compared at each offset like the pool.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      return_count[o] = '0;
      for (int v = 0; v < NUM_VCS; v++)
        return_count[o] = return_count[o] + 3'(returned_q[o][v]);
      total_d[o] = total_q[o] + 10'(granted[o]) - 10'(return_count[o]);
      for (int k = 0; k < 7; k++)
        total_less[o][k] = {1'b0, total_q[o]} < 11'(o < NUM_LINKS ? CREDIT_SLOTS : HA_SLOTS) + 11'(k) - 11'd2;
      total_open_d[o] = total_less[o][return_count[o] + 3'd2 - 3'(granted[o])];
      total_open_after_d[o] = total_less[o][return_count[o] + 3'd1 - 3'(granted[o])];
    end

  always_comb
    for (int l = 0; l < NUM_LINKS; l++)
      reload_total[l] = 10'(reload_count[l][0]) + 10'(reload_count[l][1])
                      + 10'(reload_count[l][2]) + 10'(reload_count[l][3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++)
        total_q[o] <= '0;
      total_open_q <= '1;
      total_open_after_q <= '1;
    end
    else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (o < NUM_LINKS && reload_q[o % NUM_LINKS]) begin
          total_q[o] <= reload_total[o % NUM_LINKS];
          total_open_q[o] <= reload_total[o % NUM_LINKS] < 10'(CREDIT_SLOTS);
          total_open_after_q[o] <= reload_total[o % NUM_LINKS] < 10'(CREDIT_SLOTS - 1);
        end
        else if (o >= NUM_LINKS && !agent_up[o % 2]) begin
          total_q[o] <= '0;
          total_open_q[o] <= 1'b1;
          total_open_after_q[o] <= 1'b1;
        end
        else begin
          total_q[o] <= total_d[o];
          total_open_q[o] <= total_open_d[o];
          total_open_after_q[o] <= total_open_after_d[o];
        end
      end
    end
  end

  // POOL COUNT
  // Each output keeps the sum over its VCs of the counts above the reserve, and moves it by the
  // grants and credits of each cycle. After a reload or a RESERVED write the sum is built
  // again, one VC a cycle, and the pool stays closed until the cycle after it is complete.
  // pool_reserved_q only marks the write.
  assign pool_restart = reserve_local_q != pool_reserved_q;

  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      pool_limit[o] = 8'(o < NUM_LINKS ? CREDIT_SLOTS : HA_SLOTS) - {2'b00, reserve_local_q, 2'b00};
      for (int v = 0; v < NUM_VCS; v++) begin
        grows[o][v] = rising[o][v] && !below_q[o][v];
        shrinks[o][v] = falling[o][v] && above_q[o][v];
        counted[o][v] = summed_q[o] || sum_vc_q[o] >= 3'(v);
      end
      grow[o] = |(grows[o] & counted[o]);
      shrink_count[o] = '0;
      for (int v = 0; v < NUM_VCS; v++)
        shrink_count[o] = shrink_count[o] + 3'(shrinks[o][v] && counted[o][v]);
      sum_count[o] = used_q[o][sum_vc_q[o][1:0]];
      sum_over[o] = {1'b0, sum_count[o]} - {5'b00000, reserve_local_q};
      adding[o] = summed_q[o] || below_q[o][sum_vc_q[o][1:0]] ? 8'd0 : sum_over[o][7:0];
      pool_used_d[o] = pool_used_q[o] + adding[o] + 8'(grow[o]) - 8'(shrink_count[o]);
    end

  // The pool moves by one grant and up to four credits a cycle, so it is compared with the
  // limit at each offset in the same way.
  always_comb
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int k = 0; k < 7; k++)
        pool_less[o][k] = {1'b0, pool_used_q[o]} < {1'b0, pool_limit[o]} + 9'(k) - 9'd2;
      pool_open_d[o] = summed_q[o] && !pool_restart && pool_less[o][shrink_count[o] + 3'd2 - 3'(grow[o])];
      pool_open_after_d[o] = summed_q[o] && !pool_restart && pool_less[o][shrink_count[o] + 3'd1 - 3'(grow[o])];
      if (o < NUM_LINKS && reload_q[o % NUM_LINKS]) begin
        pool_open_d[o] = 1'b0;
        pool_open_after_d[o] = 1'b0;
      end
      else if (o >= NUM_LINKS && !agent_up[o % 2]) begin
        pool_open_d[o] = !pool_restart;
        pool_open_after_d[o] = !pool_restart;
      end
    end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_reserved_q <= 4'(RESERVED_DEFAULT);
      pool_open_q <= '1;
      pool_open_after_q <= '1;
      for (int o = 0; o < NUM_PORTS; o++) begin
        pool_used_q[o] <= '0;
        sum_vc_q[o] <= '0;
        summed_q[o] <= 1'b1;
      end
    end
    else begin
      pool_reserved_q <= reserve_local_q;
      pool_open_q <= pool_open_d;
      pool_open_after_q <= pool_open_after_d;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (pool_restart || (o < NUM_LINKS && reload_q[o % NUM_LINKS])) begin
          pool_used_q[o] <= '0;
          sum_vc_q[o] <= '0;
          summed_q[o] <= 1'b0;
        end
        else if (o >= NUM_LINKS && !agent_up[o % 2]) begin
          pool_used_q[o] <= '0;
          summed_q[o] <= 1'b1;
        end
        else begin
          pool_used_q[o] <= pool_used_d[o];
          if (!summed_q[o]) begin
            sum_vc_q[o] <= sum_vc_q[o] + 1'b1;
            summed_q[o] <= sum_vc_q[o] == 3'(NUM_VCS - 1);
          end
        end
      end
    end
  end

  // Place of input i in the round-robin order that starts at first.
  function automatic int rank(input int i, input logic [IN_W-1:0] first);
    return i >= int'(first) ? i - int'(first) : i + NUM_PORTS - int'(first);
  endfunction


endmodule
