// ============================================================================
// rmc_reference_pkg.sv
// Reference model and scoreboard of the tracker
// ============================================================================

package rmc_reference_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int GROUPS       = 2048;
  localparam int RECEIVERS    = 16;
  localparam int WINDOW       = 64;
  localparam int LAP_CYCLES   = 4096;
  localparam int MASK_BITS    = 29;
  localparam int MAX_BACKOFF  = 1023;

  localparam bit [1:0] OP_TRANSMIT = 2'd0;
  localparam bit [1:0] OP_ACK      = 2'd1;
  localparam bit [1:0] OP_NACK     = 2'd2;
  localparam bit [1:0] OP_CNP      = 2'd3;

  localparam bit [1:0] KIND_READ   = 2'd0;
  localparam bit [1:0] KIND_WRITE  = 2'd1;
  localparam bit [1:0] KIND_OK     = 2'd2;
  localparam bit [1:0] KIND_ERROR  = 2'd3;

  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_STATUS      = 16'h0001;
  localparam bit [15:0] ADDR_TIMEOUT     = 16'h0002;
  localparam bit [15:0] ADDR_GROUP_MASK  = 16'h0003;
  localparam bit [15:0] ADDR_EVENTS      = 16'h0010;
  localparam bit [15:0] ADDR_CREDITS     = 16'h0011;
  localparam bit [15:0] ADDR_RETRANSMITS = 16'h0012;
  localparam bit [15:0] ADDR_EXPIRIES    = 16'h0013;
  localparam bit [15:0] ADDR_DROPPED     = 16'h0014;
  localparam bit [15:0] ADDR_REFUSED     = 16'h0015;
  localparam bit [15:0] ADDR_IGNORED     = 16'h0016;
  localparam bit [15:0] ADDR_GROUP       = 16'h1000;
  localparam bit [15:0] ADDR_COUNTERS    = 16'h2000;

  localparam bit [31:0] ID_VALUE         = 32'h524D_4301;
  localparam bit [10:0] TIMEOUT_RESET    = 11'd28;
  localparam bit [15:0] GROUP_MASK_RESET = 16'hFFFF;

  // A timer entry read up to this many cycles after the credit of the write
  // that replaced it still counts, because the credit trails the write.
  localparam int TIMER_MARGIN = 64;

  // A nomination waits at most 256 slots once events flow, so an entry that
  // was replaced this long ago, with this many credits since, can no longer
  // be the one a pending nomination read.
  localparam int STALE_CYCLES  = 2048;
  localparam int STALE_CREDITS = 1024;

  typedef enum int {TIMER_NONE, TIMER_DISARM, TIMER_ARM} timer_op_e;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  // result of one event, and what an expiry right after it would give
  typedef struct {
    longint    id;
    longint    accepted;
    bit [1:0]  opcode;
    bit [63:0] credit;
    bit        request_valid;
    bit [63:0] request;
    timer_op_e timer_op;
    bit [23:0] guard;
    bit [63:0] state_credit;
    bit        busy;
    bit [23:0] base;
    bit [63:0] expiry_request;
  } expect_credit_t;

  typedef struct {
    bit [63:0] word;
    bit        optional;
  } expect_request_t;

  typedef struct {
    bit        armed;
    bit [23:0] guard;
    int        retry;
    int        delay_laps;
    longint    from;
    longint    ended;
    longint    ended_credits;
  } timer_state_t;

  typedef struct {
    int     group;
    longint id;
    longint accepted;
  } credit_order_t;

  typedef struct {
    bit [63:0] word;
    longint    seen;
  } held_request_t;

  // --------------------------------------------------------------------------
  // Field packing
  // --------------------------------------------------------------------------

  function automatic bit [127:0] make_event(bit [1:0] opcode, int group, int receiver,
                                            bit [23:0] psn, bit [63:0] loss);
    bit [127:0] word;
    word          = '0;
    word[1:0]     = opcode;
    word[26:16]   = group[10:0];
    word[35:32]   = receiver[3:0];
    word[63:40]   = psn;
    word[127:64]  = loss;
    return word;
  endfunction

  function automatic string credit_text(bit [63:0] word);
    return $sformatf("group %0d base %0d outstanding %0d credits %0d refused %0d upper %0h",
                     word[10:0], word[34:11], word[41:35], $signed(word[49:42]), word[50],
                     word[63:51]);
  endfunction

  function automatic string request_text(bit [63:0] word);
    return $sformatf("group %0d first %0d mask %08h", word[10:0], word[34:11], word[63:35]);
  endfunction

  // ==========================================================================
  // One group
  // ==========================================================================

  class rmc_group;

    int        number;
    bit        known;
    bit        active;
    bit [23:0] next_psn;
    int        window;
    bit [15:0] receivers;
    int        grants;
    bit [15:0] refused;
    bit [15:0] ignored;
    bit [63:0] bitmap [RECEIVERS];

    // scoreboard state
    expect_credit_t  pending [$];
    expect_credit_t  processed;
    expect_request_t requests [$];
    timer_state_t    timers [$];
    longint          matched_id;
    longint          last_expiry;
    longint          expiry_cycles [$];

    function new(int index);
      number      = index;
      known       = 1'b0;
      active      = 1'b0;
      next_psn    = '0;
      window      = 1;
      receivers   = '0;
      grants      = 0;
      refused     = '0;
      ignored     = '0;
      foreach (bitmap[r])
        bitmap[r] = '1;
      matched_id  = -1;
      last_expiry = -1;
      processed   = snapshot();
    endfunction

    function void configure(bit enable, int size, bit [15:0] mask, bit [23:0] start);
      active    = enable;
      window    = (size == 0) ? 1 : ((size > WINDOW) ? WINDOW : size);
      receivers = mask;
      next_psn  = start;
      grants    = 0;
      refused   = '0;
      ignored   = '0;
      foreach (bitmap[r])
        bitmap[r] = '1;
    endfunction

    // ------------------------------------------------------------------------
    // Window arithmetic
    // ------------------------------------------------------------------------

    function bit [63:0] merged();
      bit [63:0] word;
      word = '1;
      for (int r = 0; r < RECEIVERS; r++)
        if (receivers[r])
          word &= bitmap[r];
      return word;
    endfunction

    // offset from next - 64 of the first zero, 64 when none
    function int first_zero(bit [63:0] word);
      for (int i = 0; i < WINDOW; i++)
        if (!word[(next_psn + i) % WINDOW])
          return i;
      return WINDOW;
    endfunction

    function bit [23:0] base_psn();
      return next_psn - 24'd64 + 24'(first_zero(merged()));
    endfunction

    function bit [23:0] receiver_base(int r);
      return next_psn - 24'd64 + 24'(first_zero(bitmap[r]));
    endfunction

    function int outstanding();
      return int'(24'(next_psn - base_psn()));
    endfunction

    function bit in_window(bit [23:0] psn);
      return 24'(next_psn - 24'd1 - psn) < 24'd64;
    endfunction

    function bit [63:0] credit_word(bit refused_flag);
      bit [63:0] word;
      bit [23:0] base;
      int        count;
      base        = base_psn();
      count       = int'(24'(next_psn - base));
      word        = '0;
      word[10:0]  = number[10:0];
      word[34:11] = base;
      word[41:35] = count[6:0];
      word[49:42] = 8'(window - count);
      word[50]    = refused_flag;
      return word;
    endfunction

    // request for the lost PSNs from the base up to the next PSN
    function bit request_word(bit [63:0] lost, output bit [63:0] word);
      bit [23:0] base;
      int        span;
      int        first;
      base  = base_psn();
      span  = int'(24'(next_psn - base));
      first = -1;
      for (int d = 0; d < span; d++)
        if (lost[(base + d) % WINDOW]) begin
          first = d;
          break;
        end
      word = '0;
      if (first < 0)
        return 1'b0;
      word[10:0]  = number[10:0];
      word[34:11] = base + 24'(first);
      for (int j = 0; j < MASK_BITS; j++) begin
        int d;
        d = first + 1 + j;
        if (d < span && lost[(base + d) % WINDOW])
          word[35 + j] = 1'b1;
      end
      return 1'b1;
    endfunction

    function expect_credit_t snapshot();
      expect_credit_t entry;
      bit [63:0]      request;
      entry.id             = 0;
      entry.accepted       = 0;
      entry.opcode         = OP_TRANSMIT;
      entry.credit         = '0;
      entry.request_valid  = 1'b0;
      entry.request        = '0;
      entry.timer_op       = TIMER_NONE;
      entry.guard          = '0;
      entry.state_credit   = credit_word(1'b0);
      entry.base           = base_psn();
      entry.busy           = (entry.base != next_psn);
      entry.expiry_request = '0;
      if (entry.busy && request_word(~merged(), request))
        entry.expiry_request = request;
      return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Event rules
    // ------------------------------------------------------------------------

    function expect_credit_t apply(bit [1:0] opcode, int receiver, bit [23:0] psn,
                                   bit [63:0] loss, output bit refused_event,
                                   output bit ignored_event);
      expect_credit_t entry;
      bit [23:0]      base_before;
      bit [23:0]      next_before;
      bit [23:0]      base_after;
      bit [63:0]      lost;
      bit             granted;
      bit             request_valid;
      bit [63:0]      request;

      refused_event = 1'b0;
      ignored_event = 1'b0;
      granted       = 1'b0;
      request_valid = 1'b0;
      request       = '0;
      lost          = '0;
      base_before   = base_psn();
      next_before   = next_psn;

      case (opcode)
        OP_TRANSMIT: begin
          bit [63:0] word;
          word    = merged();
          granted = 1'b1;
          for (int i = 0; i < WINDOW + 1 - window; i++)
            if (!word[(next_psn + i) % WINDOW])
              granted = 1'b0;
          if (granted) begin
            for (int r = 0; r < RECEIVERS; r++)
              if (receivers[r])
                bitmap[r][next_psn % WINDOW] = 1'b0;
            next_psn += 24'd1;
            if (window < WINDOW) begin
              grants++;
              if (grants == window) begin
                window++;
                grants = 0;
              end
            end
          end else begin
            refused++;
            refused_event = 1'b1;
          end
        end

        OP_ACK: begin
          if (in_window(psn)) begin
            int count;
            count = int'(24'(psn - (next_psn - 24'd64))) + 1;
            for (int d = 0; d < count; d++)
              bitmap[receiver][(next_psn + d) % WINDOW] = 1'b1;
          end else begin
            ignored++;
            ignored_event = 1'b1;
          end
        end

        OP_NACK: begin
          if (in_window(psn)) begin
            for (int i = 0; i < WINDOW; i++) begin
              bit [23:0] q;
              q = psn - 24'(i);
              if (in_window(q)) begin
                if (loss[i])
                  lost[q % WINDOW] = 1'b1;
                else
                  bitmap[receiver][q % WINDOW] = 1'b1;
              end
            end
            request_valid = request_word(lost, request);
          end else begin
            ignored++;
            ignored_event = 1'b1;
          end
        end

        default: begin
          window = (window / 2 < 1) ? 1 : window / 2;
          grants = 0;
        end
      endcase

      entry               = snapshot();
      entry.opcode        = opcode;
      entry.credit        = credit_word(refused_event);
      entry.request_valid = request_valid;
      entry.request       = request;
      base_after          = entry.base;
      entry.guard         = base_after;
      if (base_after == next_psn)
        entry.timer_op = TIMER_DISARM;
      else if (base_after != base_before || (granted && base_before == next_before))
        entry.timer_op = TIMER_ARM;
      else
        entry.timer_op = TIMER_NONE;
      return entry;
    endfunction

  endclass

  // ==========================================================================
  // Whole block and scoreboard
  // ==========================================================================

  class rmc_reference;

    rmc_group groups [GROUPS];

    // registers
    bit [10:0] timeout;
    bit [15:0] group_mask;
    bit [31:0] events;
    bit [31:0] credits;
    bit [31:0] retransmits;
    bit [31:0] expiries;
    bit [31:0] dropped;
    bit [31:0] refused;
    bit [31:0] ignored;

    // checking
    bit              expiry_allowed;
    bit              lateness_check;
    bit              failed;
    string           failure;
    longint          next_id;
    credit_order_t   order [$];
    held_request_t   held [$];
    int              credit_latency_max;
    int              ack_latency_max;
    int              ack_latency_count;
    int              optional_requests;
    longint          credit_total;
    int              requests_owed;

    function new();
      for (int g = 0; g < GROUPS; g++)
        groups[g] = new(g);
      reset_core();
    endfunction

    function void fail(string reason);
      if (!failed) begin
        failed  = 1'b1;
        failure = reason;
      end
    endfunction

    // everything of the core domain returns to reset
    function void reset_core();
      for (int g = 0; g < GROUPS; g++) begin
        groups[g].configure(1'b0, 1, '0, '0);
        groups[g].known = 1'b0;
        groups[g].pending.delete();
        groups[g].requests.delete();
        groups[g].timers.delete();
        groups[g].processed = groups[g].snapshot();
      end
      order.delete();
      held.delete();
      requests_owed = 0;
      timeout       = TIMEOUT_RESET;
      group_mask    = GROUP_MASK_RESET;
      events        = '0;
      credits       = '0;
      retransmits   = '0;
      expiries      = '0;
      dropped       = '0;
      refused       = '0;
      ignored       = '0;
    endfunction

    function int timeout_laps();
      return (timeout == 0) ? 1 : int'(timeout);
    endfunction

    // ------------------------------------------------------------------------
    // Events in
    // ------------------------------------------------------------------------

    function void accept_event(bit [127:0] data, longint cycle);
      rmc_group       group;
      expect_credit_t entry;
      bit             refused_event;
      bit             ignored_event;

      events++;
      group = groups[data[26:16]];
      if (!group.active) begin
        dropped++;
        return;
      end

      entry          = group.apply(data[1:0], data[35:32], data[63:40], data[127:64],
                                   refused_event, ignored_event);
      entry.id       = next_id++;
      entry.accepted = cycle;
      if (refused_event)
        refused++;
      if (ignored_event)
        ignored++;
      group.pending.push_back(entry);
      order.push_back('{group: group.number, id: entry.id, accepted: cycle});
    endfunction

    // configuration write, applied when its answer is seen
    function void configure_group(int number, bit [31:0] data, longint cycle);
      rmc_group group;
      group = groups[number];
      if (group.pending.size() != 0)
        fail($sformatf("configuration of group %0d with events in flight", number));
      group.configure(data[31], int'(data[30:24]), group_mask, data[23:0]);
      group.known     = 1'b1;
      group.processed = group.snapshot();
      timer_write(group, TIMER_DISARM, '0, 0, 0, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Timer history
    // ------------------------------------------------------------------------

    function bit due_possible(timer_state_t state, longint cycle);
      longint last;
      if (!state.armed)
        return 1'b0;
      if (state.ended >= 0 && cycle - state.ended > STALE_CYCLES &&
          credit_total - state.ended_credits > STALE_CREDITS)
        return 1'b0;
      last = (state.ended < 0) ? cycle : state.ended;
      return last - state.from + TIMER_MARGIN > longint'(state.delay_laps - 1) * LAP_CYCLES;
    endfunction

    function void timer_write(rmc_group group, timer_op_e op, bit [23:0] guard, int retry,
                              int delay_laps, longint cycle);
      timer_state_t kept [$];
      timer_state_t state;
      if (op == TIMER_NONE)
        return;
      foreach (group.timers[i]) begin
        state = group.timers[i];
        if (state.ended < 0) begin
          state.ended         = cycle;
          state.ended_credits = credit_total;
        end
        if (due_possible(state, cycle))
          kept.push_back(state);
      end
      state.armed         = (op == TIMER_ARM);
      state.guard         = guard;
      state.retry         = retry;
      state.delay_laps    = delay_laps;
      state.from          = cycle;
      state.ended         = -1;
      state.ended_credits = 0;
      kept.push_back(state);
      group.timers = kept;
    endfunction

    function bit expiry_plausible(int number, longint cycle);
      foreach (groups[number].timers[i])
        if (due_possible(groups[number].timers[i], cycle))
          return 1'b1;
      return 1'b0;
    endfunction

    // the walker's nomination as the slice decides it
    function void expiry(rmc_group group, longint cycle);
      timer_state_t possible [$];
      timer_state_t follow [$];
      bit           rerun;
      bit           none;

      foreach (group.timers[i])
        if (due_possible(group.timers[i], cycle))
          possible.push_back(group.timers[i]);
      if (possible.size() == 0) begin
        fail($sformatf("expiry of group %0d at cycle %0d with no timer due", group.number,
                       cycle));
        return;
      end
      expiries++;
      group.last_expiry = cycle;
      group.expiry_cycles.push_back(cycle);

      if (!group.processed.busy) begin
        timer_state_t state;
        state = '{armed: 1'b0, guard: '0, retry: 0, delay_laps: 0, from: cycle, ended: -1,
                  ended_credits: 0};
        group.timers.delete();
        group.timers.push_back(state);
        return;
      end

      rerun = 1'b0;
      none  = 1'b0;
      foreach (possible[i]) begin
        if (possible[i].guard == group.processed.base) begin
          timer_state_t state;
          int           retry;
          retry            = (possible[i].retry + 1 > 7) ? 7 : possible[i].retry + 1;
          state.armed         = 1'b1;
          state.guard         = possible[i].guard;
          state.retry         = retry;
          state.delay_laps    = (timeout_laps() << retry > MAX_BACKOFF) ? MAX_BACKOFF
                                                                         : timeout_laps() << retry;
          state.from          = cycle;
          state.ended         = -1;
          state.ended_credits = 0;
          follow.push_back(state);
          rerun = 1'b1;
        end else begin
          none = 1'b1;
        end
      end

      if (rerun) begin
        group.requests.push_back('{word: group.processed.expiry_request, optional: none});
        if (none)
          optional_requests++;
        else
          requests_owed++;
      end
      if (none)
        foreach (group.timers[i])
          if (group.timers[i].ended < 0)
            follow.push_back(group.timers[i]);
      group.timers = follow;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs in
    // ------------------------------------------------------------------------

    function void observe_credit(bit [63:0] word, longint cycle);
      rmc_group       group;
      expect_credit_t head;
      bit             state_match;
      bit             plausible;

      credits++;
      credit_total++;
      group = groups[word[10:0]];
      if (!group.active) begin
        fail($sformatf("credit for inactive group: %s", credit_text(word)));
        return;
      end

      state_match = expiry_allowed && word == group.processed.state_credit;
      plausible   = state_match && expiry_plausible(group.number, cycle);

      if (group.pending.size() != 0 && group.pending[0].credit == word) begin
        head = group.pending[0];
        if (plausible && (head.request_valid || (head.timer_op != TIMER_NONE &&
            !(head.timer_op == TIMER_DISARM && !group.processed.busy)))) begin
          fail($sformatf("credit at cycle %0d may be an expiry or an event: %s", cycle,
                         credit_text(word)));
          return;
        end
        void'(group.pending.pop_front());
        group.matched_id = head.id;
        if (cycle - head.accepted > credit_latency_max)
          credit_latency_max = int'(cycle - head.accepted);
        if (head.opcode == OP_ACK) begin
          ack_latency_count++;
          if (cycle - head.accepted > ack_latency_max)
            ack_latency_max = int'(cycle - head.accepted);
        end
        group.processed = head;
        timer_write(group, head.timer_op, head.guard, 0, timeout_laps(), cycle);
        if (head.request_valid) begin
          group.requests.push_back('{word: head.request, optional: 1'b0});
          requests_owed++;
        end
        return;
      end

      if (state_match) begin
        expiry(group, cycle);
        return;
      end

      if (group.pending.size() != 0)
        fail($sformatf("credit mismatch at cycle %0d: got %s, expected %s", cycle,
                       credit_text(word), credit_text(group.pending[0].credit)));
      else if (word == group.processed.state_credit)
        fail($sformatf("credit with no event at cycle %0d, read as an expiry: %s", cycle,
                       credit_text(word)));
      else
        fail($sformatf("unexpected credit at cycle %0d: %s", cycle, credit_text(word)));
    endfunction

    // An optional request followed by a required one with the same word can
    // be either; the required one is taken and the optional one stays open.
    function bit match_request(bit [63:0] word);
      rmc_group group;
      group = groups[word[10:0]];
      foreach (group.requests[i]) begin
        if (group.requests[i].word == word) begin
          for (int k = 0; k < i; k++)
            if (!group.requests[k].optional)
              return 1'b0;
          if (group.requests[i].optional)
            for (int j = i + 1; j < group.requests.size(); j++) begin
              if (group.requests[j].word == word && !group.requests[j].optional) begin
                requests_owed--;
                group.requests.delete(j);
                for (int k = 0; k < i; k++)
                  void'(group.requests.pop_front());
                return 1'b1;
              end
              if (!group.requests[j].optional)
                break;
            end
          for (int k = 0; k <= i; k++) begin
            if (!group.requests[0].optional)
              requests_owed--;
            void'(group.requests.pop_front());
          end
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void observe_request(bit [63:0] word, longint cycle);
      retransmits++;
      if (!match_request(word))
        held.push_back('{word: word, seen: cycle});
    endfunction

    // per cycle: late matches, missing credits and overdue expiries
    function void tick(longint cycle, int hold_cycles, int credit_limit);
      held_request_t keep [$];
      foreach (held[i]) begin
        if (match_request(held[i].word))
          continue;
        if (cycle - held[i].seen > hold_cycles) begin
          rmc_group group;
          group = groups[held[i].word[10:0]];
          if (group.requests.size() != 0)
            fail($sformatf("retransmit request at cycle %0d: got %s, expected %s (%s)",
                           held[i].seen, request_text(held[i].word),
                           request_text(group.requests[0].word),
                           group.requests[0].optional ? "optional" : "required"));
          else
            fail($sformatf("unexpected retransmit request at cycle %0d: %s", held[i].seen,
                           request_text(held[i].word)));
          return;
        end
        keep.push_back(held[i]);
      end
      held = keep;

      while (order.size() != 0 && groups[order[0].group].matched_id >= order[0].id)
        void'(order.pop_front());
      if (order.size() != 0 && cycle - order[0].accepted > credit_limit)
        fail($sformatf("no credit for the event of group %0d accepted at cycle %0d",
                       order[0].group, order[0].accepted));

      if (lateness_check && cycle % 256 == 0)
        check_late(cycle);
    endfunction

    function void check_late(longint cycle);
      for (int g = 0; g < GROUPS; g++) begin
        rmc_group group;
        bit       late;
        bit       any;
        group = groups[g];
        if (!group.active || !group.processed.busy || group.pending.size() != 0)
          continue;
        late = 1'b1;
        any  = 1'b0;
        foreach (group.timers[i])
          if (group.timers[i].ended < 0 && group.timers[i].armed) begin
            any = 1'b1;
            if (cycle - group.timers[i].from <=
                longint'(group.timers[i].delay_laps + 2) * LAP_CYCLES)
              late = 1'b0;
          end
        if (any && late)
          fail($sformatf("group %0d has an armed timer past its deadline at cycle %0d", g,
                         cycle));
      end
    endfunction

    // end of a run: nothing owed
    function void check_drained();
      if (order.size() != 0)
        fail($sformatf("credits still owed: %0d", order.size()));
      if (held.size() != 0)
        fail($sformatf("unexpected retransmit request: %s", request_text(held[0].word)));
      for (int g = 0; g < GROUPS; g++)
        foreach (groups[g].requests[i])
          if (!groups[g].requests[i].optional) begin
            fail($sformatf("retransmit request missing: %s",
                           request_text(groups[g].requests[i].word)));
            return;
          end
    endfunction

    function bit quiet(int number);
      return groups[number].pending.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // 0 answers OK, 1 answers error; value is the read data
    function bit register_read(bit [15:0] address, output bit [31:0] value);
      value = '0;
      if (address >= ADDR_GROUP && address < ADDR_GROUP + GROUPS) begin
        rmc_group group;
        group = groups[address - ADDR_GROUP];
        value = {group.active, 7'(group.window), group.next_psn};
        return 1'b0;
      end
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + GROUPS) begin
        rmc_group group;
        group = groups[address - ADDR_COUNTERS];
        value = {group.refused, group.ignored};
        return 1'b0;
      end
      case (address)
        ADDR_ID:          value = ID_VALUE;
        ADDR_STATUS:      value = 32'd1;
        ADDR_TIMEOUT:     value = {21'd0, timeout};
        ADDR_GROUP_MASK:  value = {16'd0, group_mask};
        ADDR_EVENTS:      value = events;
        ADDR_CREDITS:     value = credits;
        ADDR_RETRANSMITS: value = retransmits;
        ADDR_EXPIRIES:    value = expiries;
        ADDR_DROPPED:     value = dropped;
        ADDR_REFUSED:     value = refused;
        ADDR_IGNORED:     value = ignored;
        default:          return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // bits of a read answer that the model knows
    function bit [31:0] compare_mask(bit [15:0] address);
      if (address >= ADDR_GROUP && address < ADDR_GROUP + GROUPS)
        return groups[address - ADDR_GROUP].known ? 32'hFFFF_FFFF : 32'h8000_0000;
      if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + GROUPS)
        return groups[address - ADDR_COUNTERS].known ? 32'hFFFF_FFFF : 32'h0000_0000;
      return 32'hFFFF_FFFF;
    endfunction

    function bit register_write(bit [15:0] address, bit [31:0] data, longint cycle);
      if (address >= ADDR_GROUP && address < ADDR_GROUP + GROUPS) begin
        configure_group(address - ADDR_GROUP, data, cycle);
        return 1'b0;
      end
      case (address)
        ADDR_TIMEOUT:    timeout    = data[10:0];
        ADDR_GROUP_MASK: group_mask = data[15:0];
        default:         return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // nominations that may be waiting: none once no timer can be due
    function int expiry_slack(longint cycle);
      for (int g = 0; g < GROUPS; g++)
        if (expiry_plausible(g, cycle))
          return 8;
      return 0;
    endfunction

    // counters that may move while a read is under way
    function bit is_counter(bit [15:0] address);
      return address >= ADDR_EVENTS && address <= ADDR_IGNORED;
    endfunction

  endclass

endpackage
