// Reference model of the timing capture front-end at its ports

package tcf_model_pkg;

  localparam int CHANNELS = 64;
  localparam int PARTITIONS = 4;
  localparam int TS_MODULUS = 1 << 24;
  localparam longint TIME_MODULUS = 64'd1 << 21;

  // Latency bound L of the partition in cycles, as the RTL sets it at STAGE_DEPTH 2
  localparam int LATENCY_BOUND = 20;

  // Edges from the capture time at which every watermark passes an event to the
  // edge that transfers it, with the output stage empty
  localparam int RELEASE_EDGES = 5;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_TIME = 12'h00C;
  localparam logic [11:0] ADDR_ENABLE_LO = 12'h010;
  localparam logic [11:0] ADDR_ENABLE_HI = 12'h014;
  localparam logic [11:0] ADDR_OVF_LO = 12'h020;
  localparam logic [11:0] ADDR_OVF_HI = 12'h024;
  localparam logic [11:0] ADDR_SKEW = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [1:0] BANK_OFF = 2'd0;
  localparam logic [1:0] BANK_WAKE = 2'd1;
  localparam logic [1:0] BANK_ON = 2'd2;

  localparam int FLAG_HISTORY = 4096;

  // How an expected event may be missing from the output without a lost flag.
  // RISING: made only once the channel's effective enable has risen, so the
  // events made in an enable window are a suffix of the window's events.
  // FALLING: the events made are a prefix. DISCARDED: thrown away with the
  // bank or by a core reset.
  typedef enum int {REQUIRED, RISING, FALLING, DISCARDED} event_kind_t;

  typedef enum int {CH_OFF, CH_ON, CH_RISING, CH_FALLING} channel_state_t;

  typedef enum int {READ_EXACT, READ_STATUS, READ_TIME, READ_OVERFLOW} read_class_t;

  typedef struct {
    logic [23:0] ts;
    longint full_ts;
    logic [7:0] mask;
    logic level;
    longint capture;
    event_kind_t kind;
    int window;
    bit solo;
    bit unordered;
  } expected_t;

  // Modulo-2^24 order: a is later than b
  function automatic bit ts_later(logic [23:0] a, logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    return difference != 0 && difference < 24'h800000;
  endfunction

  function automatic string event_text(logic [39:0] word);
    return $sformatf("ch %0d ts %0d mask %02h level %0d lost %0d", word[37:32], word[23:0], word[31:24],
                     word[38], word[39]);
  endfunction

  class tcf_model;

    // Register file
    logic [31:0] ctrl;
    logic [31:0] window_register;
    logic [31:0] enable_lo;
    logic [31:0] enable_hi;
    logic [31:0] skew_register[16];
    bit registers_known;

    // Channel state
    logic last_sample[CHANNELS];
    bit last_valid[CHANNELS];
    channel_state_t state[CHANNELS];
    int window_of[CHANNELS];
    logic signed [7:0] applied_skew[CHANNELS];
    logic signed [7:0] rising_skew[CHANNELS];
    logic signed [7:0] enable_skew[CHANNELS];
    bit partition_alive[PARTITIONS];
    longint alive_from[PARTITIONS];
    int next_window;

    // Capture time of the edge W + 16 of a pending bank power-up: register
    // writes that take effect by then set the bank's starting enables and
    // skews
    longint bank_on_time;

    // Enable changes that take effect from a known capture time
    typedef struct {
      longint from_time;
      channel_state_t state;
      logic signed [7:0] skew;
    } scheduled_t;
    scheduled_t scheduled[CHANNELS][$];

    // Expected events per channel, oldest first
    expected_t expected[CHANNELS][$];
    bit window_started[int];

    // A channel that still holds events in the partition makes none: words
    // captured before this time must not form events of its rising window
    longint rise_not_before[CHANNELS];

    // A channel that has held two events at once may have a backlog, and so
    // become pending, until it has delivered all of them
    bit crowded[CHANNELS];

    // Delivery statistics since the last core reset
    int delivered[CHANNELS];
    int skipped[CHANNELS];
    int silent_skipped[CHANNELS];
    int lost_seen[CHANNELS];
    bit overflow_cleared[CHANNELS];
    bit discarded_since_clear[CHANNELS];
    int made_count;
    int delivered_total;
    bit order_valid;
    logic [23:0] last_ts;
    longint last_full_ts;

    // The expected event that the last delivered word matched, if any
    bit delivered_found;
    expected_t delivered_item;

    // Events queued through an evt_ready stall longer than 2^20 cycles, or
    // made while evt_ready rises so rarely that they wait as long. They may
    // leave in any order, and order is judged again once all of them are out.
    int unordered_left;
    bit unordered_made;
    int judged_count;

    // STATUS rail_lost, followed edge by edge in capture time units
    typedef struct {
      longint at;
      logic value;
    } timed_bit_t;
    timed_bit_t bank_en_changes[$];
    longint rail_lost_clears[$];
    bit flag_followed;
    int flag_epoch;
    logic rail_last;
    logic sync_last;
    logic bank_en_last;
    logic set_next;
    logic rail_lost;
    logic flag_history[FLAG_HISTORY];
    longint flag_history_time[FLAG_HISTORY];
    int flag_reads_judged;
    int flag_sets;
    int flag_clears;

    // Error reporting
    int errors;
    string first_error;
    int error_print_limit;

    function new();
      errors = 0;
      first_error = "";
      error_print_limit = 40;
      next_window = 1;
      made_count = 0;
      delivered_total = 0;
      judged_count = 0;
      flag_epoch = 0;
      flag_reads_judged = 0;
      flag_sets = 0;
      flag_clears = 0;
      core_reset_end();
    endfunction

    function void fail(string text);
      errors++;
      if (first_error == "")
        first_error = text;
      if (errors <= error_print_limit)
        $error("%s", text);
    endfunction

    // Core reset

    // rst_n fell: everything queued may vanish and no new word is captured
    function void core_reset_begin();
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < expected[c].size(); i++)
          expected[c][i].kind = DISCARDED;
      for (int p = 0; p < PARTITIONS; p++)
        partition_alive[p] = 0;
      registers_known = 0;
      flag_followed = 0;
      flag_epoch++;
    endfunction

    // rst_n rose: the word captured at E2 is the first one of the new epoch
    function void core_reset_end();
      ctrl = '0;
      window_register = '0;
      enable_lo = '0;
      enable_hi = '0;
      foreach (skew_register[i])
        skew_register[i] = '0;
      registers_known = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        last_sample[c] = 0;
        last_valid[c] = 0;
        state[c] = CH_OFF;
        window_of[c] = 0;
        applied_skew[c] = '0;
        rising_skew[c] = '0;
        enable_skew[c] = '0;
        scheduled[c].delete();
        expected[c].delete();
        delivered[c] = 0;
        skipped[c] = 0;
        silent_skipped[c] = 0;
        lost_seen[c] = 0;
        overflow_cleared[c] = 0;
        discarded_since_clear[c] = 0;
        rise_not_before[c] = 0;
        crowded[c] = 0;
      end
      window_started.delete();
      partition_alive[0] = 1;
      partition_alive[1] = 1;
      partition_alive[2] = 0;
      partition_alive[3] = 0;
      foreach (alive_from[p])
        alive_from[p] = 0;
      bank_on_time = -1;
      order_valid = 0;
      unordered_left = 0;
      unordered_made = 0;
      rail_lost_reset();
    endfunction

    // STATUS rail_lost

    // Sequencer, synchronizer and flag cleared
    function void rail_lost_reset();
      bank_en_changes.delete();
      rail_lost_clears.delete();
      rail_last = 0;
      sync_last = 0;
      bank_en_last = 0;
      set_next = 0;
      rail_lost = 0;
      foreach (flag_history_time[i])
        flag_history_time[i] = -1000000;
      flag_followed = 1;
    endfunction

    function int history_index(longint t);
      return int'(((t % FLAG_HISTORY) + FLAG_HISTORY) % FLAG_HISTORY);
    endfunction

    // One core edge at capture time t, with rail_good as that edge samples
    // it. rail_good_sync is the rail of the edge before, the bank leaves OFF
    // one edge after a cycle with bank_en and rail_good_sync both high, and
    // the flag sets one edge after a cycle in which the bank is out of OFF
    // with bank_en high and rail_good_sync low.
    function void rail_lost_edge(longint t, logic rail);
      logic bank_en_now;
      logic sync_now;
      logic live_now;
      bit clear_now;
      if (!flag_followed)
        return;
      bank_en_now = bank_en_last;
      while (bank_en_changes.size() > 0 && bank_en_changes[0].at <= t) begin
        bank_en_now = bank_en_changes[0].value;
        void'(bank_en_changes.pop_front());
      end
      clear_now = 0;
      while (rail_lost_clears.size() > 0 && rail_lost_clears[0] <= t) begin
        void'(rail_lost_clears.pop_front());
        clear_now = 1;
      end
      sync_now = rail_last;
      live_now = bank_en_last & sync_last;
      if (clear_now && rail_lost && !set_next)
        flag_clears++;
      rail_lost = set_next | (rail_lost & ~clear_now);
      set_next = live_now & bank_en_now & ~sync_now;
      if (set_next)
        flag_sets++;
      flag_history[history_index(t)] = rail_lost;
      flag_history_time[history_index(t)] = t;
      bank_en_last = bank_en_now;
      sync_last = sync_now;
      rail_last = rail;
    endfunction

    // A STATUS read performed at edge sample_time (C2) returns the flag as
    // that edge left it. A read whose sample edge the bench did not follow,
    // across a core reset, is not judged.
    function void check_rail_lost(logic [31:0] value, longint sample_time, int epoch, longint cycle);
      int index;
      index = history_index(sample_time);
      if (epoch != flag_epoch || !flag_followed || flag_history_time[index] != sample_time)
        return;
      flag_reads_judged++;
      if (value[3] !== flag_history[index])
        fail($sformatf("cycle %0d: STATUS read %08h, rail_lost expected %0d at capture time %0d", cycle, value,
                       flag_history[index], sample_time));
    endfunction

    // Upper bank power

    // The bank's first captured word after its power-up has capture time
    // first_time (W + 17): it only loads the last sample. The channels start
    // with the enables and skews that the registers hold after W + 16.
    function void bank_power_up_at(longint first_time);
      for (int c = 32; c < CHANNELS; c++) begin
        last_valid[c] = 0;
        crowded[c] = 0;
        for (int i = 0; i < expected[c].size(); i++)
          if (expected[c][i].unordered)
            unordered_left--;
        expected[c].delete();
        scheduled[c].delete();
        bank_start_channel(c);
      end
      for (int p = 2; p < PARTITIONS; p++) begin
        partition_alive[p] = 1;
        alive_from[p] = first_time;
      end
      bank_on_time = first_time - 1;
    endfunction

    function void bank_start_channel(int c);
      state[c] = channel_enabled(c) ? CH_ON : CH_OFF;
      applied_skew[c] = skew_of(c);
      enable_skew[c] = skew_of(c);
    endfunction

    // A register write that takes effect at edge effect_time still sets the
    // upper bank's starting state
    function bit bank_starting(longint effect_time);
      return bank_on_time >= 0 && effect_time <= bank_on_time;
    endfunction

    // Queued events of the bank are thrown away with no lost flag
    function void bank_power_down();
      for (int c = 32; c < CHANNELS; c++) begin
        for (int i = 0; i < expected[c].size(); i++)
          if (expected[c][i].kind != DISCARDED) begin
            expected[c][i].kind = DISCARDED;
            discarded_since_clear[c] = 1;
            if (expected[c][i].unordered) begin
              expected[c][i].unordered = 0;
              unordered_left--;
            end
          end
        crowded[c] = 0;
      end
      partition_alive[2] = 0;
      partition_alive[3] = 0;
      bank_on_time = -1;
    endfunction

    // Channel enables

    function bit channel_enabled(int c);
      return c < 32 ? enable_lo[c] : enable_hi[c - 32];
    endfunction

    function logic signed [7:0] skew_of(int c);
      return skew_register[c / 4][8 * (c % 4) +: 8];
    endfunction

    // The skew of a rising window is the one written before the ENABLE write,
    // however late the effective enable rises
    function void open_rising(int c);
      state[c] = CH_RISING;
      window_of[c] = next_window++;
      rising_skew[c] = enable_skew[c];
    endfunction

    function void open_falling(int c);
      state[c] = CH_FALLING;
      window_of[c] = next_window++;
    endfunction

    // The enable's new value is known to be in effect
    function void settle_channel(int c);
      if (state[c] == CH_RISING) begin
        state[c] = CH_ON;
        applied_skew[c] = rising_skew[c];
      end else if (state[c] == CH_FALLING) begin
        state[c] = CH_OFF;
      end
    endfunction

    // The effective enable is known to be low (the channel still holds events)
    function void hold_off(int c);
      state[c] = CH_OFF;
    endfunction

    // An ENABLE write accepted at the edge whose captured word has capture
    // time accept_time. A cleared enable stops events from the word captured
    // three edges later; a set enable starts them four edges later, when the
    // channel holds no event. Otherwise the rise waits until the channel has
    // drained, which only the caller can judge.
    function void enable_changed(logic [63:0] old_enables, logic [63:0] new_enables, longint accept_time);
      for (int c = 0; c < CHANNELS; c++) begin
        scheduled_t change;
        if (!partition_alive[c / 16] || (c >= 32 && bank_starting(accept_time + 2))) begin
          scheduled[c].delete();
          state[c] = new_enables[c] ? CH_ON : CH_OFF;
          applied_skew[c] = skew_of(c);
          enable_skew[c] = skew_of(c);
        end else if (!old_enables[c] && new_enables[c]) begin
          enable_skew[c] = skew_of(c);
          if (expected[c].size() == 0 && scheduled[c].size() == 0 && state[c] == CH_OFF) begin
            change.from_time = accept_time + 4;
            change.state = CH_ON;
            change.skew = skew_of(c);
            scheduled[c].push_back(change);
          end else begin
            scheduled[c].delete();
            open_rising(c);
          end
        end else if (old_enables[c] && !new_enables[c]) begin
          if (state[c] == CH_RISING) begin
            open_falling(c);
          end else begin
            change.from_time = accept_time + 3;
            change.state = CH_OFF;
            change.skew = applied_skew[c];
            scheduled[c].push_back(change);
          end
        end
      end
    endfunction

    function bit settled(int c);
      return state[c] != CH_RISING && state[c] != CH_FALLING;
    endfunction

    // Register file

    function logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8 * b +: 8] = data[8 * b +: 8];
      return value;
    endfunction

    function int skew_index(logic [11:0] address);
      return int'((address - ADDR_SKEW) >> 2);
    endfunction

    // A write accepted at a configuration clock edge. It takes effect at
    // C2, two edges later.
    function void register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                longint accept_time);
      logic [63:0] old_enables;
      old_enables = {enable_hi, enable_lo};
      case (address)
        ADDR_CTRL: begin
          timed_bit_t change;
          ctrl = merge_strobes(ctrl, data, strobe) & 32'h1;
          change.at = accept_time + 2;
          change.value = ctrl[0];
          bank_en_changes.push_back(change);
        end
        ADDR_STATUS:
          if (strobe[0] && data[3])
            rail_lost_clears.push_back(accept_time + 2);
        ADDR_WINDOW:
          window_register = merge_strobes(window_register, data, strobe) & 32'hFF;
        ADDR_ENABLE_LO:
          enable_lo = merge_strobes(enable_lo, data, strobe);
        ADDR_ENABLE_HI:
          enable_hi = merge_strobes(enable_hi, data, strobe);
        ADDR_OVF_LO, ADDR_OVF_HI: begin
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              for (int i = 0; i < 8; i++)
                if (data[8 * b + i]) begin
                  int c;
                  c = (address == ADDR_OVF_HI ? 32 : 0) + 8 * b + i;
                  overflow_cleared[c] = 1;
                  discarded_since_clear[c] = 0;
                end
        end
        default:
          if (address >= ADDR_SKEW && address < ADDR_SKEW + 12'h040) begin
            skew_register[skew_index(address)] =
                merge_strobes(skew_register[skew_index(address)], data, strobe);
            if (skew_index(address) >= 8 && bank_starting(accept_time + 2))
              for (int c = 4 * skew_index(address); c < 4 * skew_index(address) + 4; c++)
                bank_start_channel(c);
          end
      endcase
      if ({enable_hi, enable_lo} != old_enables)
        enable_changed(old_enables, {enable_hi, enable_lo}, accept_time);
    endfunction

    // The value a read accepted now returns, for registers that only
    // software changes; the other registers are judged by the caller
    function read_class_t register_read(logic [11:0] address, output logic [31:0] value);
      value = '0;
      case (address)
        ADDR_CTRL:
          value = ctrl;
        ADDR_STATUS:
          return READ_STATUS;
        ADDR_WINDOW:
          value = window_register;
        ADDR_TIME:
          return READ_TIME;
        ADDR_ENABLE_LO:
          value = enable_lo;
        ADDR_ENABLE_HI:
          value = enable_hi;
        ADDR_OVF_LO, ADDR_OVF_HI:
          return READ_OVERFLOW;
        default:
          if (address >= ADDR_SKEW && address < ADDR_SKEW + 12'h040)
            value = skew_register[skew_index(address)];
      endcase
      return READ_EXACT;
    endfunction

    // TIME reads the time base while the access is performed, a few core
    // cycles around the accepting edge
    function void check_time(logic [31:0] value, longint accept_time, longint tolerance);
      longint difference;
      difference = (longint'(value[20:0]) - accept_time) % TIME_MODULUS;
      if (difference < 0)
        difference += TIME_MODULUS;
      if (difference > TIME_MODULUS / 2)
        difference -= TIME_MODULUS;
      if (value[31:21] != 0 || difference > tolerance || difference < -tolerance)
        fail($sformatf("TIME read %0d, expected %0d within %0d", value, accept_time % TIME_MODULUS, tolerance));
    endfunction

    // Sample words

    // One word captured with capture time k (the word at edge E(2+k))
    function void capture(int partition, longint k, logic valid, logic [127:0] data);
      if (!partition_alive[partition] || k < alive_from[partition])
        return;
      for (int local_channel = 0; local_channel < 16; local_channel++) begin
        int c;
        c = 16 * partition + local_channel;
        while (scheduled[c].size() > 0 && k >= scheduled[c][0].from_time) begin
          state[c] = scheduled[c][0].state;
          applied_skew[c] = scheduled[c][0].skew;
          void'(scheduled[c].pop_front());
        end
      end
      if (!valid)
        return;
      for (int local_channel = 0; local_channel < 16; local_channel++) begin
        int c;
        logic [7:0] word;
        logic [7:0] mask;
        logic previous;
        c = 16 * partition + local_channel;
        word = data[8 * local_channel +: 8];
        if (last_valid[c] && state[c] != CH_OFF) begin
          previous = last_sample[c];
          for (int i = 0; i < 8; i++) begin
            mask[i] = word[i] ^ previous;
            previous = word[i];
          end
          if (mask != 0)
            make_event(c, k, word, mask);
        end
        last_sample[c] = word[7];
        last_valid[c] = 1;
      end
    endfunction

    function void make_event(int c, longint k, logic [7:0] word, logic [7:0] mask);
      expected_t item;
      int first;
      logic signed [7:0] skew;
      longint ts;
      first = 0;
      while (!mask[first])
        first++;
      skew = state[c] == CH_RISING ? rising_skew[c] : applied_skew[c];
      ts = 8 * k + longint'(first) + longint'(skew);
      item.ts = ts[23:0];
      item.full_ts = ts;
      item.mask = mask;
      item.level = ~word[first];
      item.capture = k;
      item.window = window_of[c];
      item.unordered = unordered_made;
      if (unordered_made)
        unordered_left++;
      item.solo = live(c) == 0;
      if (!item.solo)
        crowded[c] = 1;
      case (state[c])
        CH_RISING: item.kind = RISING;
        CH_FALLING: item.kind = FALLING;
        default: item.kind = REQUIRED;
      endcase
      expected[c].push_back(item);
      made_count++;
    endfunction

    // Delivered events

    function string expected_text(int c, int index);
      if (index >= expected[c].size())
        return "nothing";
      return $sformatf("ts %0d mask %02h level %0d (capture %0d, %s)", expected[c][index].ts,
                       expected[c][index].mask, expected[c][index].level, expected[c][index].capture,
                       expected[c][index].kind.name());
    endfunction

    // An event taken at the event port
    function void deliver(logic [39:0] word, longint cycle);
      int c;
      int found;
      int real_skips;
      int silent_skips;
      expected_t item;
      c = int'(word[37:32]);
      delivered_total++;
      delivered_found = 0;

      found = -1;
      for (int i = 0; i < expected[c].size(); i++)
        if (expected[c][i].ts == word[23:0] && expected[c][i].mask == word[31:24] &&
            expected[c][i].level == word[38]) begin
          found = i;
          break;
        end
      // Order by the unwrapped time where the event is known, so that a gap
      // longer than 2^23 samples between two events is not taken for disorder
      if (found < 0) begin
        if (order_valid && ts_later(last_ts, word[23:0]))
          fail($sformatf("cycle %0d: out of order: %s after ts %0d", cycle, event_text(word), last_ts));
        order_valid = 0;
        fail($sformatf("cycle %0d: unexpected event %s; next expected %s", cycle, event_text(word),
                       expected_text(c, 0)));
        return;
      end

      // While events of a long stall are still out, no order is judged
      item = expected[c][found];
      delivered_found = 1;
      delivered_item = item;
      if (order_judged()) begin
        if (order_valid && last_full_ts > item.full_ts)
          fail($sformatf("cycle %0d: out of order: %s after ts %0d", cycle, event_text(word), last_ts));
        order_valid = 1;
        judged_count++;
        last_ts = word[23:0];
        last_full_ts = item.full_ts;
      end
      real_skips = 0;
      silent_skips = 0;
      for (int i = 0; i < found; i++) begin
        expected_t skipped_item;
        bit silent;
        skipped_item = expected[c][i];
        case (skipped_item.kind)
          DISCARDED: silent = 1;
          RISING: silent = !window_started.exists(skipped_item.window);
          FALLING: silent = !(item.kind == FALLING && item.window == skipped_item.window);
          default: silent = 0;
        endcase
        if (silent)
          silent_skips++;
        else
          real_skips++;
      end

      if (!word[39] && real_skips > 0)
        fail($sformatf("cycle %0d: %s skips %0d expected events without a lost flag; next expected %s", cycle,
                       event_text(word), real_skips, expected_text(c, 0)));
      if (word[39] && found == 0)
        fail($sformatf("cycle %0d: %s has a lost flag but no event was skipped", cycle, event_text(word)));

      if (item.kind == RISING && item.capture < rise_not_before[c])
        fail($sformatf("cycle %0d: %s made from the word at capture time %0d while the channel still held events",
                       cycle, event_text(word), item.capture));
      if (item.kind == RISING)
        window_started[item.window] = 1;
      skipped[c] += real_skips;
      silent_skipped[c] += silent_skips;
      if (word[39])
        lost_seen[c]++;
      delivered[c]++;
      for (int i = 0; i <= found; i++) begin
        expected_t popped;
        popped = expected[c].pop_front();
        if (popped.unordered)
          unordered_left--;
      end
      if (live(c) == 0)
        crowded[c] = 0;
    endfunction

    // Long evt_ready stall

    // evt_ready rises after a stall longer than 2^20 cycles: the events still
    // in the design leave in any order, each once. Events made from now on are
    // judged as usual, also in a channel that still holds the stall's events.
    function void long_stall_end();
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < expected[c].size(); i++)
          if (expected[c][i].kind != DISCARDED && !expected[c][i].unordered) begin
            expected[c][i].unordered = 1;
            unordered_left++;
          end
      unordered_made = 0;
      order_valid = 0;
    endfunction

    // evt_ready starts to rise so rarely that queued events wait over 2^20
    // cycles: the events held now and those made until unordered_end() count
    // as the events of a long stall
    function void unordered_begin();
      long_stall_end();
      unordered_made = 1;
    endfunction

    function void unordered_end();
      unordered_made = 0;
    endfunction

    // Every event of the last long stall is out
    function bit order_judged();
      return unordered_left == 0;
    endfunction

    // Release latency

    // Events of the channel that may still be in the design
    function int live(int c);
      int count;
      count = 0;
      foreach (expected[c][i])
        if (expected[c][i].kind != DISCARDED)
          count++;
      return count;
    endfunction

    function bit any_crowded();
      foreach (crowded[c])
        if (crowded[c])
          return 1;
      return 0;
    endfunction

    // wm_live of a partition for capture time k, unwrapped
    function longint watermark(longint k, int window);
      return 8 * k - 8 * LATENCY_BOUND - window;
    endfunction

    // After a long quiet output, events older than the limit were dropped or
    // never made, so their channels can hold no backlog
    function void forget_stale(longint limit);
      for (int c = 0; c < CHANNELS; c++) begin
        bit stale;
        stale = 1;
        foreach (expected[c][i])
          if (expected[c][i].kind != DISCARDED && expected[c][i].capture >= limit)
            stale = 0;
        if (stale && crowded[c]) begin
          crowded[c] = 0;
          foreach (expected[c][i])
            expected[c][i].solo = 0;
        end
      end
    endfunction

    // The oldest event of a channel that surely exists and can't have been
    // dropped, if there is one
    function bit latency_candidate(int c, output expected_t item);
      if (expected[c].size() == 0)
        return 0;
      item = expected[c][0];
      if (!item.solo)
        return 0;
      return item.kind == REQUIRED || (item.kind == RISING && window_started.exists(item.window));
    endfunction

    function void latency_reported(int c);
      expected[c][0].solo = 0;
    endfunction

    // Events still owed: required ones, and rising-window ones once their
    // window has delivered an event
    function int owed(int c);
      int count;
      count = 0;
      for (int i = 0; i < expected[c].size(); i++)
        if (expected[c][i].kind == REQUIRED ||
            (expected[c][i].kind == RISING && window_started.exists(expected[c][i].window)))
          count++;
      return count;
    endfunction

    function int owed_total();
      int count;
      count = 0;
      for (int c = 0; c < CHANNELS; c++)
        count += owed(c);
      return count;
    endfunction

    function int undelivered(int c);
      return expected[c].size();
    endfunction

    // After a full drain: events owed and overflow flags must agree
    function void final_check(logic [63:0] overflow);
      for (int c = 0; c < CHANNELS; c++) begin
        int missing;
        missing = owed(c);
        if (missing > 0 && !overflow[c] && !overflow_cleared[c])
          fail($sformatf("channel %0d: %0d expected events never delivered and no overflow flag; next %s", c,
                         missing, expected_text(c, 0)));
        if ((skipped[c] > 0 || lost_seen[c] > 0) && !overflow[c] && !overflow_cleared[c])
          fail($sformatf("channel %0d: %0d events lost but its overflow flag is clear", c, skipped[c]));
        if (overflow[c] && missing == 0 && skipped[c] == 0 && silent_skipped[c] == 0 && lost_seen[c] == 0 &&
            expected[c].size() == 0 && !discarded_since_clear[c])
          fail($sformatf("channel %0d: overflow flag set but no event was lost", c));
      end
    endfunction

    function int lost_total();
      int count;
      count = 0;
      for (int c = 0; c < CHANNELS; c++)
        count += skipped[c];
      return count;
    endfunction

  endclass

endpackage
