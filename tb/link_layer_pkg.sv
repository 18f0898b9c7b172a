// Link layer of the far router behind each PHY, with fault injection and checks of the words it receives.
package link_layer_pkg;
  import router_pkg::*;
  import bench_pkg::*;
  import scoreboard::*;
  import traffic_pkg::*;
  import router_model::FOREVER_NS;

  typedef enum int {
    LINK_INIT,                                     // sending INIT
    LINK_SNAPSHOT,                                 // step 2 done, sending DONE
    LINK_RELOADED,                                 // step 3 done, sending DONE_ACK
    LINK_RUN
  } link_state_t;

  // kinds of word for fault injection
  localparam int KIND_FLIT = 1;
  localparam int KIND_CREDIT = 2;                  // sequenced, credit only
  localparam int KIND_IDLE = 4;                    // idle word, which carries an ack
  localparam int MAX_OUTSTANDING = 63;

  class link_layer;
    int port;
    string name;
    link_state_t state;
    int epoch;                                     // scoreboard epoch, one per link init of ours
    logic [7:0] link_epoch;                        // our epoch in the init words
    logic [7:0] partner_epoch;
    bit partner_epoch_known;
    logic [7:0] router_epoch;                      // epoch of the router's last init word
    bit router_epoch_known;
    bit router_was_reset;                          // all-zero words since that init word
    bit reset_due;                                 // an all-zero word came after our load
    int router_epoch_checks;
    int reset_words;                               // all-zero words still to send at our power-up
    flit_source source;
    flit_sink sink;
    int reserved;                                  // our own RESERVED, for the credit rule toward the router
    longint tx_cycle;
    longint rx_cycle;

    // transmit side
    int next_seq;
    int oldest;
    flit_t stored_flit[64];
    bit stored_flit_valid[64];
    bit stored_credit_valid[64];
    int stored_credit_vc[64];
    int stored_key[64];
    bit replaying;
    int replay_seq;
    int retry_count;
    int run_settle;                                // idle words sent before the first sequenced word
    logic [31:0] own_snapshot;

    // receive side
    int expected;
    logic [131:0] accepted_body[64];               // flit, valid bits and credit VC of each accepted word
    int router_last_seq;
    bit router_in_init;                            // the router has sent a control word this epoch
    real missed_until_ns;

    // faults, set by the test
    int corrupt_words;
    int corrupt_kinds;
    int drop_words;
    int stale_ack_words;
    int rx_corrupt_words;
    int rx_corrupt_kinds;
    bit stale_after_miss;                          // stale acks right after the next dropped flit word
    int repeat_init_words;                         // INIT words with our recorded epoch, sent in RUN
    bit peer_may_corrupt;                          // loopback: the far end corrupts on purpose
    bit peer_may_lie;                              // loopback: the far end sends stale acks
    real router_reset_ns;                          // a reset of the far side started here, or below 0
    real router_quiet_until_ns;                    // bad words allowed until this time
    bit router_in_reset;                           // the test holds the far side in reset: no good word
    bit router_started;                            // the far side's tx word has been through its reset
    bit sampling_unsure;                           // a clock switch: words may be seen twice or missed
    bit expect_snapshot;
    logic [31:0] expected_snapshot;

    // counts for the register checks
    int corrupted_sent;
    int seq_errors_caused;
    int router_expected;                           // the router's expected seq, as we caused it
    int router_rewinds;
    int own_replays;
    int inits;
    int stale_acks_sent;
    int dropped_sent;
    int rx_corrupted;
    int router_init_words;                         // INIT, DONE and DONE_ACK words from the router
    real router_init_ns;                           // when the last of them arrived

    function new(int port_in, string name_in);
      port = port_in;
      name = name_in;
      source = new(port_in);
      sink = new(port_in, CREDIT_SLOTS);
      sources[port_in] = source;
      sinks[port_in] = sink;
      reserved = RESERVED_DEFAULT;
      tx_cycle = 0;
      rx_cycle = 0;
      epoch = 0;
      link_epoch = '0;
      router_epoch = '0;
      router_epoch_known = 1'b0;
      router_was_reset = 1'b0;
      reset_due = 1'b0;
      router_epoch_checks = 0;
      reset_words = 0;
      corrupt_words = 0;
      corrupt_kinds = 0;
      drop_words = 0;
      stale_ack_words = 0;
      stale_acks_sent = 0;
      dropped_sent = 0;
      rx_corrupted = 0;
      rx_corrupt_words = 0;
      rx_corrupt_kinds = 0;
      stale_after_miss = 1'b0;
      repeat_init_words = 0;
      router_init_words = 0;
      router_init_ns = -1.0;
      peer_may_corrupt = 1'b0;
      peer_may_lie = 1'b0;
      router_reset_ns = -1.0;
      router_quiet_until_ns = FOREVER_NS;          // until the bench releases the far side's first reset
      router_in_reset = 1'b0;
      sampling_unsure = 1'b0;
      expect_snapshot = 1'b0;
      expected_snapshot = '0;
      corrupted_sent = 0;
      seq_errors_caused = 0;
      router_rewinds = 0;
      own_replays = 0;
      inits = 0;
      clear_link();
    endfunction

    function void clear_link();
      state = LINK_INIT;
      partner_epoch = '0;
      partner_epoch_known = 1'b0;
      next_seq = 0;
      oldest = 0;
      replaying = 1'b0;
      replay_seq = 0;
      retry_count = 0;
      run_settle = 0;
      expected = 0;
      router_last_seq = -1;
      router_in_init = 1'b0;
      missed_until_ns = 0.0;
      router_expected = 0;
      own_snapshot = '0;
      for (int s = 0; s < 64; s++) begin
        stored_key[s] = -1;
        stored_flit_valid[s] = 1'b0;
        stored_credit_valid[s] = 1'b0;
      end
    endfunction

    function int outstanding();
      return seq_distance(oldest, next_seq);
    endfunction

    // LINK INIT
    // Start link init, after our own reset or an INIT from the router in RUN.
    function void start_init(real event_ns);
      board.link_down(port, epoch, event_ns);
      epoch++;
      link_epoch++;
      inits++;
      reset_due = 1'b0;
      clear_link();
      router_reset_ns = -1.0;
    endfunction

    function void reset_self();
      start_init($realtime);
    endfunction

    // Our link layer powers up: it sends all-zero words for a while and then
    // INIT words with the given epoch instead of a stepped one.
    function void power_up(int words, logic [7:0] epoch_value);
      start_init($realtime);
      link_epoch = epoch_value;
      reset_words = words;
    endfunction

    // The test resets the router's side of this link, or the whole core. The
    // link init that follows counts its losses from this time.
    function void router_reset(real at_ns);
      if (router_reset_ns < 0.0)
        router_reset_ns = at_ns;
      router_quiet_until_ns = FOREVER_NS;
    endfunction

    function void router_released(real quiet_ns);
      router_in_reset = 1'b0;
      router_quiet_until_ns = quiet_ns;
    endfunction

    function void record_partner_epoch(logic [7:0] value);
      partner_epoch = value;
      partner_epoch_known = 1'b1;
    endfunction

    function void step_snapshot();
      sink.cut_open_packets();
      own_snapshot = sink.snapshot();
      sink.clear_owed();
      state = LINK_SNAPSHOT;
    endfunction

    function void step_reload(logic [31:0] snapshot);
      if (expect_snapshot && snapshot !== expected_snapshot)
        fail($sformatf("%s: router's occupancy snapshot %h, expected %h", name, snapshot, expected_snapshot));
      expect_snapshot = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        source.used[v] = int'(snapshot[8 * v +: 8]);
        if (source.used[v] > IB_SLOTS)
          fail($sformatf("%s: snapshot %h claims more than %0d slots on VC %0d", name, snapshot, IB_SLOTS, v));
      end
      state = LINK_RELOADED;
    endfunction

    function void enter_run();
      state = LINK_RUN;
      run_settle = 3;
    endfunction

    // TRANSMIT
    // A stale ack lies a little beyond the last seq that the router has sent,
    // so that it falls outside the router's window while fewer than about 50
    // of its words are outstanding.
    function int ack_field();
      if (state == LINK_RUN && stale_ack_words > 0) begin
        stale_ack_words--;
        stale_acks_sent++;
        return (router_last_seq + 13) & 63;
      end
      return expected;
    endfunction

    // Init words: snapshot in bits 31:0, our epoch in 39:32 and the echo of the partner's in 47:40.
    function word_t init_word(logic [5:0] code, int ack);
      if (code != CTRL_INIT)
        return make_word({80'b0, partner_epoch, link_epoch, own_snapshot}, 1'b0, 1'b0, 0, int'(code), ack);
      return make_word({80'b0, 8'b0, link_epoch, 32'b0}, 1'b0, 1'b0, 0, int'(code), ack);
    endfunction

    function word_t stored_word(int serial, int ack);
      return make_word(stored_flit[serial], stored_flit_valid[serial], stored_credit_valid[serial],
                       stored_credit_vc[serial], serial, ack);
    endfunction

    function word_t transmit();
      word_t word;
      int kind = KIND_IDLE;
      int ack;
      tx_cycle++;
      sink.drain(tx_cycle);
      source.top_up();
      if (reset_words > 0) begin
        reset_words--;
        return '0;
      end
      ack = ack_field();
      case (state)
        LINK_INIT:
          return init_word(CTRL_INIT, ack);
        LINK_SNAPSHOT:
          return init_word(CTRL_DONE, ack);
        LINK_RELOADED:
          return init_word(CTRL_DONE_ACK, ack);
        default: ;
      endcase

      // An INIT that repeats our epoch is idle, so it carries the ack and leaves the sequence alone.
      if (repeat_init_words > 0) begin
        repeat_init_words--;
        return init_word(CTRL_INIT, ack);
      end

      // retry timer
      if (outstanding() == 0)
        retry_count = 0;
      else if (++retry_count >= RETRY_TIMEOUT) begin
        retry_count = 0;
        replaying = 1'b1;
        replay_seq = oldest;
        own_replays++;
      end

      if (replaying) begin
        word = stored_word(replay_seq, ack);
        kind = stored_flit_valid[replay_seq] ? KIND_FLIT : KIND_CREDIT;
        replay_seq = (replay_seq + 1) & 63;
        if (replay_seq == next_seq)
          replaying = 1'b0;
      end
      else if (run_settle > 0) begin
        run_settle--;
        word = control_word(CTRL_IDLE, '0, ack);
      end
      else begin
        int vc = -1;
        int credit_vc = -1;
        if (outstanding() < MAX_OUTSTANDING) begin
          vc = source.pick(reserved, CREDIT_SLOTS);
          credit_vc = sink.due_credit(tx_cycle);
        end
        if (vc >= 0 || credit_vc >= 0) begin
          flit_t flit = '0;
          if (vc >= 0) begin
            flit = source.take(vc);
            board.injected(port, flit, epoch);
          end
          stored_flit[next_seq] = flit;
          stored_flit_valid[next_seq] = (vc >= 0);
          stored_credit_valid[next_seq] = (credit_vc >= 0);
          stored_credit_vc[next_seq] = (credit_vc >= 0) ? credit_vc : 0;
          stored_key[next_seq] = (vc >= 0) ? flit_key(flit) : -1;
          word = stored_word(next_seq, ack);
          kind = (vc >= 0) ? KIND_FLIT : KIND_CREDIT;
          next_seq = (next_seq + 1) & 63;
        end
        else
          word = control_word(CTRL_IDLE, '0, ack);
      end

      // faults on the way out
      if (drop_words > 0 && kind != KIND_IDLE) begin
        drop_words--;
        dropped_sent++;
        return control_word(CTRL_IDLE, '0, ack);
      end
      if (corrupt_words > 0 && (corrupt_kinds & kind) != 0) begin
        corrupt_words--;
        corrupted_sent++;
        word[W_CRC_LO +: 16] = word[W_CRC_LO +: 16] ^ 16'(random_range(1, 16'hffff));
        return word;
      end
      if (kind != KIND_IDLE) begin
        if (word_seq(word) == router_expected)
          router_expected = (router_expected + 1) & 63;
        else
          seq_errors_caused++;
      end
      return word;
    endfunction

    // RECEIVE
    function int word_kind(word_t word);
      if (word[W_FLIT_VALID])
        return KIND_FLIT;
      return word[W_CREDIT_VALID] ? KIND_CREDIT : KIND_IDLE;
    endfunction

    function bit router_quiet();
      return router_reset_ns >= 0.0 || $realtime < router_quiet_until_ns;
    endfunction

    function void take_ack(int ack);
      int progress = seq_distance(oldest, ack);
      if (progress > outstanding()) begin
        if (!peer_may_lie)
          fail($sformatf("%s: router ack %0d outside the window %0d to %0d", name, ack, oldest, next_seq));
        return;
      end
      if (progress == 0)
        return;
      while (oldest != ack) begin
        if (stored_key[oldest] >= 0)
          board.acked(stored_key[oldest]);
        stored_key[oldest] = -1;
        stored_flit[oldest] = '0;
        stored_flit_valid[oldest] = 1'b0;
        stored_credit_valid[oldest] = 1'b0;
        oldest = (oldest + 1) & 63;
      end
      retry_count = 0;
      if (replaying && seq_distance(oldest, replay_seq) > outstanding())
        replay_seq = oldest;
      if (replaying && replay_seq == next_seq)
        replaying = 1'b0;
    endfunction

    // A word of the router that we dropped on purpose or could not read, so
    // that later new words may run ahead of the expected seq until it is resent.
    function void missed_word();
      missed_until_ns = $realtime + 2.0 * RETRY_TIMEOUT;
    endfunction

    function bit resent_flit(word_t word);
      int key;
      if (!word[W_FLIT_VALID] || !has_identity(word[FLIT_W-1:0]))
        return 1'b0;
      key = flit_key(word[FLIT_W-1:0]);
      return board.entries.exists(key) && board.entries[key].resolved;
    endfunction

    // Each reset of the router's link layer steps its epoch, so the first init
    // word after its all-zero words must not repeat the epoch from before them.
    function void check_router_epoch(logic [7:0] value);
      if (router_was_reset && router_epoch_known) begin
        router_epoch_checks++;
        if (value == router_epoch)
          fail($sformatf("%s: the router's init words after a reset of its link layer repeat its epoch %0d",
                         name, value));
      end
      router_was_reset = 1'b0;
      router_epoch = value;
      router_epoch_known = 1'b1;
    endfunction

    function void receive(word_t word);
      int kind = word_kind(word);
      int serial = word_seq(word);
      int ack = word_ack(word);
      rx_cycle++;
      if (reset_words > 0)
        return;

      // A stale ack is a test of the window only while the router holds a
      // word that we never took, so one follows a dropped word at once.
      if (stale_after_miss && kind == KIND_FLIT && state == LINK_RUN && serial == expected) begin
        stale_after_miss = 1'b0;
        rx_corrupt_words = 1;
        rx_corrupt_kinds = KIND_FLIT;
        stale_ack_words = 8;
      end
      if (rx_corrupt_words > 0 && (rx_corrupt_kinds & kind) != 0) begin
        rx_corrupt_words--;
        rx_corrupted++;
        if (kind != KIND_IDLE && state == LINK_RUN) begin
          if (router_last_seq >= 0 && serial != ((router_last_seq + 1) & 63))
            router_rewinds++;
          router_last_seq = serial;
          missed_word();
        end
        return;
      end
      // Until the tx reset has first passed its synchronizer the word
      // register holds its power-up value, so no word is judged.
      if (!router_started)
        return;

      // An all-zero word comes from a link layer in reset. It clears our
      // record of the router's epoch, so that its next INIT is taken, and
      // after a load the router's next good word resets our link layer.
      if (word == '0) begin
        partner_epoch_known = 1'b0;
        router_was_reset = 1'b1;
        if (state == LINK_RUN || state == LINK_RELOADED)
          reset_due = 1'b1;
        return;
      end
      if (!word_crc_good(word)) begin
        if (!peer_may_corrupt && !router_quiet())
          fail($sformatf("%s: word with a bad CRC from the router: %h", name, word));
        missed_word();
        return;
      end
      if (router_in_reset)
        fail($sformatf("%s: the router sent a good word while its link was held in reset", name));
      if (reset_due)
        start_init(router_reset_ns >= 0.0 ? router_reset_ns : $realtime);

      if (kind == KIND_IDLE) begin
        logic [5:0] code = 6'(serial);
        logic [7:0] word_epoch = word[39:32];
        bit answers = (code == CTRL_DONE || code == CTRL_DONE_ACK) && word[47:40] == link_epoch;
        bit current = answers && partner_epoch_known && word_epoch == partner_epoch;
        bit new_init = code == CTRL_INIT && !(partner_epoch_known && word_epoch == partner_epoch);
        if (code > CTRL_DONE_ACK && !peer_may_corrupt)
          fail($sformatf("%s: router sent reserved control code %0d", name, code));
        if (code == CTRL_IDLE && word[FLIT_W-1:0] != '0)
          fail($sformatf("%s: router's IDLE word carries a nonzero flit field", name));
        if (code == CTRL_INIT && {word[FLIT_W-1:40], word[31:0]} != '0)
          fail($sformatf("%s: router's INIT word carries more than its epoch: %h", name, word[FLIT_W-1:0]));
        if ((code == CTRL_DONE || code == CTRL_DONE_ACK) && word[FLIT_W-1:48] != '0)
          fail($sformatf("%s: router's init word %0d has bits set above its echo: %h", name, code, word[FLIT_W-1:0]));
        if (code >= CTRL_INIT && code <= CTRL_DONE_ACK) begin
          router_in_init = 1'b1;
          router_init_words++;
          router_init_ns = $realtime;
          check_router_epoch(word_epoch);
        end
        case (state)
          LINK_RUN: begin
            if (new_init) begin
              start_init(router_reset_ns >= 0.0 ? router_reset_ns : $realtime);
              router_in_init = 1'b1;
              record_partner_epoch(word_epoch);
              step_snapshot();
            end
            else if (code != CTRL_INIT)
              take_ack(ack);
          end
          LINK_INIT: begin
            if (code == CTRL_INIT) begin
              record_partner_epoch(word_epoch);
              step_snapshot();
            end
            else if (answers && code == CTRL_DONE) begin
              record_partner_epoch(word_epoch);
              step_snapshot();
              step_reload(word[31:0]);
            end
          end
          LINK_SNAPSHOT: begin
            if (new_init)
              record_partner_epoch(word_epoch);
            else if (current)
              step_reload(word[31:0]);
          end
          LINK_RELOADED: begin
            if (new_init) begin
              record_partner_epoch(word_epoch);
              state = LINK_SNAPSHOT;
            end
            else if ((code == CTRL_DONE_ACK && current) || code == CTRL_IDLE || code > CTRL_DONE_ACK)
              enter_run();
          end
          default: ;
        endcase
        return;
      end

      // sequenced word
      if (state == LINK_RELOADED)
        enter_run();
      if (state != LINK_RUN) begin
        if (router_in_init && !peer_may_corrupt)
          fail($sformatf("%s: router sent a sequenced word (seq %0d) while the link was in init", name, serial));
        return;
      end
      if (router_last_seq >= 0 && serial != ((router_last_seq + 1) & 63) && !sampling_unsure)
        router_rewinds++;
      router_last_seq = serial;

      if (serial == expected) begin
        accepted_body[serial] = word[131:0];
        expected = (expected + 1) & 63;
        if (word[W_FLIT_VALID])
          void'(sink.accept(word[FLIT_W-1:0], tx_cycle));
        if (word[W_CREDIT_VALID])
          source.credit(int'(word[W_CREDIT_VC_LO +: 2]), name);
      end
      else if (resent_flit(word)) begin
        if (word[131:0] !== accepted_body[serial] && !sampling_unsure)
          fail($sformatf("%s: router resent seq %0d with other contents", name, serial));
      end
      else begin
        if (word[W_FLIT_VALID] && $realtime > missed_until_ns && !sampling_unsure && !peer_may_corrupt)
          fail($sformatf("%s: router sent a new flit with seq %0d while seq %0d was expected", name, serial, expected));
        missed_word();
      end
      take_ack(ack);
    endfunction

    // Nothing of ours waits for an ack, and the router has every credit back.
    function bit settled();
      return state == LINK_RUN && outstanding() == 0 && source.backlog() == 0 && source.outstanding() == 0;
    endfunction
  endclass

  link_layer layers[NUM_LINKS];

endpackage
