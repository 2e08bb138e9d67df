// Scan patterns on a final netlist: shifted through the chains, or loaded and read at the flops
`timescale 1ns / 1ps

module tcf_pattern_tb;

  `include "tcf_pattern_dut.svh"

  // Forces by name, applied while the run goes on. Forces written into the bench would
  // make the simulator keep every forced net of the netlist on its slow path, some fifty
  // times slower, even in runs that never apply them.
  import "DPI-C" function int uvm_hdl_force(string path, logic [1023:0] value);
  import "DPI-C" function int uvm_hdl_release(string path);

  localparam int REPORTED = 20;
  localparam int CAPTURE = 0;
  localparam int RESET = 1;

  // pattern table
  int                 kind [PATTERNS];
  bit [INPUTS-1:0]    capture_inputs [PATTERNS];
  bit [INPUTS-1:0]    pulse_inputs [PATTERNS];
  bit [FLOPS-1:0]     load [PATTERNS];
  bit [OUTPUTS-1:0]   strobe_value [PATTERNS];
  bit [OUTPUTS-1:0]   strobe_care [PATTERNS];
  bit [FLOPS-1:0]     unload_value [PATTERNS];
  bit [FLOPS-1:0]     unload_care [PATTERNS];

  // chains
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int chain_length [CHAINS];
  bit chain_out_parity [CHAINS];
  int chain_flop [CHAINS][LONGEST];
  bit chain_parity [CHAINS][LONGEST];

  // load and fault sites by name
  string flop_data [FLOPS];
  string flop_reset [FLOPS];
  string flop_clock [FLOPS];
  string site_path [WATCHED];
  bit    site_value [WATCHED];

  longint compared;
  longint masked;
  longint mismatches;
  int     simulated;
  bit     serial_mode;
  int     responses;

  task automatic read_patterns();
    int file;
    int index;
    logic [OUTPUTS-1:0] outputs_read;
    logic [FLOPS-1:0] unload_read;
    string name;
    if (!$value$plusargs("patterns=%s", name)) $fatal(1, "no +patterns");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    for (int n = 0; n < PATTERNS; n++) begin
      if ($fscanf(file, "%d %d %b %b %b %b %b\n", index, kind[n], capture_inputs[n], pulse_inputs[n], load[n],
                  outputs_read, unload_read) != 7 || index != n)
        $fatal(1, "pattern %0d unreadable in %s", n, name);
      strobe_care[n] = ~(outputs_read ^ outputs_read);
      strobe_value[n] = outputs_read;
      unload_care[n] = ~(unload_read ^ unload_read);
      unload_value[n] = unload_read;
    end
    $fclose(file);
  endtask

  function automatic string read_line(int file);
    string text;
    if ($fgets(text, file) == 0) return "";
    return text.substr(0, text.len() - 2);
  endfunction

  task automatic read_paths();
    int file;
    string name;
    string scope_path;
    if (!$value$plusargs("flops=%s", name)) $fatal(1, "no +flops");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    for (int f = 0; f < FLOPS; f++) begin
      scope_path = read_line(file);
      if (scope_path == "") $fatal(1, "flop %0d has no path in %s", f, name);
      flop_data[f] = {scope_path, ".int_fwire_d"};
      flop_reset[f] = {scope_path, ".int_fwire_r"};
      flop_clock[f] = {scope_path, ".delayed_CLK"};
    end
    $fclose(file);
    if (FAULTS == 0) return;
    if (!$value$plusargs("sites=%s", name)) $fatal(1, "no +sites");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    for (int k = 0; k < FAULTS; k++) begin
      string text = read_line(file);
      if (text.len() < 3) $fatal(1, "fault %0d has no site in %s", k, name);
      site_value[k] = text[0] == "1";
      site_path[k] = text.substr(2, text.len() - 1);
    end
    $fclose(file);
  endtask

  function automatic void force_by_name(string path, logic value);
    if (uvm_hdl_force(path, value) != 1) $fatal(1, "cannot force %s", path);
  endfunction

  function automatic void release_by_name(string path);
    if (uvm_hdl_release(path) != 1) $fatal(1, "cannot release %s", path);
  endfunction

  task automatic read_chains();
    int file;
    string name;
    if (!$value$plusargs("chains=%s", name)) $fatal(1, "no +chains");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    for (int c = 0; c < CHAINS; c++) begin
      int parity;
      if ($fscanf(file, "%d %d %d %d", chain_in[c], chain_out[c], chain_length[c], parity) != 4)
        $fatal(1, "chain %0d unreadable", c);
      chain_out_parity[c] = parity[0];
      for (int j = 0; j < chain_length[c]; j++) begin
        if ($fscanf(file, "%d %d", chain_flop[c][j], parity) != 2) $fatal(1, "chain %0d unreadable", c);
        chain_parity[c][j] = parity[0];
      end
    end
    $fclose(file);
  endtask

  // A bit fails when 0 or 1 is expected and anything else is seen; a fault is detected
  // only where the complement of 0 or 1 is seen
  function automatic bit [FLOPS-1:0] failing(logic [FLOPS-1:0] seen, bit [FLOPS-1:0] value, bit [FLOPS-1:0] care);
    bit [FLOPS-1:0] ones = seen;
    bit [FLOPS-1:0] zeros = ~seen;
    return care & ~((value & ones) | (~value & zeros));
  endfunction

  function automatic bit [FLOPS-1:0] complemented(logic [FLOPS-1:0] seen, bit [FLOPS-1:0] value,
                                                  bit [FLOPS-1:0] care);
    bit [FLOPS-1:0] ones = seen;
    bit [FLOPS-1:0] zeros = ~seen;
    return care & ((value & zeros) | (~value & ones));
  endfunction

  function automatic bit [OUTPUTS-1:0] outputs_failing(logic [OUTPUTS-1:0] seen, bit [OUTPUTS-1:0] value,
                                                       bit [OUTPUTS-1:0] care);
    bit [OUTPUTS-1:0] ones = seen;
    bit [OUTPUTS-1:0] zeros = ~seen;
    return care & ~((value & ones) | (~value & zeros));
  endfunction

  function automatic bit [OUTPUTS-1:0] outputs_complemented(logic [OUTPUTS-1:0] seen, bit [OUTPUTS-1:0] value,
                                                            bit [OUTPUTS-1:0] care);
    bit [OUTPUTS-1:0] ones = seen;
    bit [OUTPUTS-1:0] zeros = ~seen;
    return care & ((value & zeros) | (~value & ones));
  endfunction

  function automatic void report(string text);
    mismatches++;
    if (mismatches <= REPORTED) $display("MISMATCH %s", text);
  endfunction

  // Output strobe of a pattern, before its pulse
  function automatic void strobe_outputs(string mode, int n);
    bit [OUTPUTS-1:0] bad = outputs_failing(outputs, strobe_value[n], strobe_care[n]);
    compared += $countones(strobe_care[n]);
    masked += OUTPUTS - $countones(strobe_care[n]);
    if (bad != 0)
      for (int k = 0; k < OUTPUTS; k++)
        if (bad[k]) report($sformatf("%s pattern %0d output %0d expected %b simulated %b", mode, n, k,
                                     strobe_value[n][k], outputs[k]));
  endfunction

  // Capture procedure of the pattern's kind, from the last shift edge on
  task automatic capture(int n);
    inputs = capture_inputs[n];
    #10;
    strobe_outputs(serial_mode ? "serial" : "direct", n);
    #10;
    if (kind[n] == RESET) begin
      inputs = pulse_inputs[n];
      #20;
      inputs = capture_inputs[n];
    end else begin
      inputs[CLK] = 1'b1;
      #20;
      inputs[CLK] = 1'b0;
    end
    #10;
  endtask

  // Serial application
  // One whole shift: pattern `loading` goes in (padded at the front of shorter chains)
  // while the capture of pattern `unloading` comes out; -1 for neither
  task automatic shift(int loading, int unloading);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      logic [INPUTS-1:0] values = SHIFT_INPUTS;
      for (int c = 0; c < CHAINS; c++) begin
        int position = LONGEST - 1 - cycle;
        bit value = 1'b0;
        if (loading >= 0 && position < chain_length[c])
          value = load[loading][chain_flop[c][position]] ^ chain_parity[c][position];
        values[chain_in[c]] = value;
      end
      inputs = values;
      #10;
      if (unloading >= 0)
        for (int c = 0; c < CHAINS; c++) begin
          int position = chain_length[c] - 1 - cycle;
          int flop;
          bit expected;
          if (position < 0) continue;
          flop = chain_flop[c][position];
          if (!unload_care[unloading][flop]) begin
            masked++;
            continue;
          end
          compared++;
          expected = unload_value[unloading][flop] ^ chain_parity[c][position]
                     ^ chain_parity[c][chain_length[c] - 1] ^ chain_out_parity[c];
          if (outputs[chain_out[c]] !== expected)
            report($sformatf("serial pattern %0d chain %0d cycle %0d flop %0d expected %b simulated %b",
                             unloading, c, cycle, flop, expected, outputs[chain_out[c]]));
        end
      #10 inputs[CLK] = 1'b1;
      #20 inputs[CLK] = 1'b0;
    end
  endtask

  // Pattern ranges of this run, from +ranges=a-b or +ranges=a-b,c-d
  int range_first [2];
  int range_last [2];
  int ranges;

  task automatic read_ranges();
    string text;
    if (!$value$plusargs("ranges=%s", text)) begin
      ranges = 1;
      range_first[0] = 0;
      range_last[0] = PATTERNS - 1;
      return;
    end
    ranges = $sscanf(text, "%d-%d,%d-%d", range_first[0], range_last[0], range_first[1], range_last[1]) / 2;
    if (ranges < 1) $fatal(1, "unreadable +ranges=%s", text);
    for (int r = 0; r < ranges; r++)
      if (range_first[r] < 0 || range_last[r] >= PATTERNS || range_first[r] > range_last[r])
        $fatal(1, "range %0d-%0d outside the %0d patterns", range_first[r], range_last[r], PATTERNS);
  endtask

  // Each range is shifted as a sequence of its own, ending with an unload
  task automatic run_serial();
    for (int r = 0; r < ranges; r++) begin
      int unloading = -1;
      for (int n = range_first[r]; n <= range_last[r]; n++) begin
        shift(n, unloading);
        capture(n);
        unloading = n;
        simulated++;
      end
      shift(-1, unloading);
    end
  endtask

  // Direct load: each flop's mux output and reset are forced and its clock input, behind
  // every clock gate and buffer of the tree, gets an edge of its own; a fault anywhere
  // but on the flop's state itself leaves the load exact. All forces are released
  // before the capture. Flops already holding their load value are left alone, except
  // in the first load after a fault is injected or removed.
  bit whole_load = 1'b1;

  task automatic load_direct(int n);
    bit [FLOPS-1:0] ones = state;
    bit [FLOPS-1:0] zeros = ~state;
    bit [FLOPS-1:0] change = whole_load ? '1 : ~(ones | zeros) | (ones ^ load[n]);
    inputs = SHIFT_INPUTS;
    for (int f = 0; f < FLOPS; f++)
      if (change[f]) begin
        force_by_name(flop_data[f], load[n][f]);
        force_by_name(flop_reset[f], 1'b0);
        force_by_name(flop_clock[f], 1'b0);
      end
    #10;
    for (int f = 0; f < FLOPS; f++)
      if (change[f]) force_by_name(flop_clock[f], 1'b1);

    // The capture inputs go on while the load is still held, so that nothing of the
    // shift inputs can reach a flop between the load and the capture
    #10 inputs = capture_inputs[n];
    start_watch();
    for (int f = 0; f < FLOPS; f++)
      if (change[f]) begin
        release_by_name(flop_data[f]);
        release_by_name(flop_reset[f]);
        release_by_name(flop_clock[f]);
      end
    whole_load = 1'b0;
  endtask

  // Pattern n on the flops; returns the bits that fail (or, for a fault, that show the complement)
  task automatic apply_direct(int n, bit fault_mode, output longint bad_bits);
    bit [FLOPS-1:0] bad;
    bit [OUTPUTS-1:0] bad_outputs;
    logic [OUTPUTS-1:0] outputs_seen;
    load_direct(n);
    #10;
    outputs_seen = outputs;
    if (fault_mode) begin
      bad_outputs = outputs_complemented(outputs, strobe_value[n], strobe_care[n]);
    end else begin
      strobe_outputs("direct", n);
      bad_outputs = 0;
    end
    #10;
    if (kind[n] == RESET) begin
      inputs = pulse_inputs[n];
      #20;
      inputs = capture_inputs[n];
    end else begin
      inputs[CLK] = 1'b1;
      #20;
      inputs[CLK] = 1'b0;
    end
    #10;
    read_state();
    watching = 1'b0;
    if (responses != 0) $fwrite(responses, "%0d %b %b\n", n, outputs_seen, state);
    if (fault_mode) begin
      bad = complemented(state, unload_value[n], unload_care[n]);
    end else begin
      bad = failing(state, unload_value[n], unload_care[n]);
      compared += $countones(unload_care[n]);
      masked += FLOPS - $countones(unload_care[n]);
      if (bad != 0)
        for (int f = 0; f < FLOPS; f++)
          if (bad[f]) report($sformatf("direct pattern %0d flop %0d expected %b simulated %b", n, f,
                                       unload_value[n][f], state[f]));
    end
    bad_bits = $countones(bad) + $countones(bad_outputs);
  endtask

  task automatic run_direct();
    longint bad;
    for (int r = 0; r < ranges; r++)
      for (int n = range_first[r]; n <= range_last[r]; n++) begin
        apply_direct(n, 1'b0, bad);
        simulated++;
      end
  endtask

  // Good run of the fault bench: which sampled faults would change a value within two
  // cells of their site between the load and the read, pattern by pattern
  task automatic run_good();
    int file;
    string name;
    longint bad;
    if (!$value$plusargs("activity=%s", name)) $fatal(1, "no +activity");
    file = $fopen(name, "w");
    if (file == 0) $fatal(1, "cannot write %s", name);
    for (int r = 0; r < ranges; r++)
      for (int n = range_first[r]; n <= range_last[r]; n++) begin
        apply_direct(n, 1'b0, bad);
        simulated++;
        $fwrite(file, "%0d", n);
        for (int k = 0; k < FAULTS; k++)
          if (excited[k]) $fwrite(file, " %0d", k);
        $fwrite(file, "\n");
      end
    $fclose(file);
  endtask

  // Fault sample: each fault of this shard is injected alone and simulated on its
  // candidate patterns, the listed one first, until its first detection
  task automatic run_faults(int shard);
    int file;
    int number;
    int owner;
    int count;
    string name;
    if (!$value$plusargs("faults=%s", name)) $fatal(1, "no +faults");
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot read %s", name);
    while ($fscanf(file, "%d %d %d", number, owner, count) == 3) begin
      int candidates [];
      int detected = -1;
      int tried = 0;
      longint bad;
      candidates = new[count];
      foreach (candidates[c])
        if ($fscanf(file, "%d", candidates[c]) != 1) $fatal(1, "fault %0d unreadable", number);
      if (owner != shard) continue;
      force_by_name(site_path[number], site_value[number]);
      whole_load = 1'b1;
      foreach (candidates[c]) begin
        apply_direct(candidates[c], 1'b1, bad);
        tried++;
        if (bad > 0) begin
          detected = candidates[c];
          break;
        end
      end
      release_by_name(site_path[number]);
      whole_load = 1'b1;
      if (detected >= 0) $display("FAULT %0d detected %0d after %0d patterns", number, detected, tried);
      else $display("FAULT %0d undetected after %0d patterns", number, tried);
    end
    $fclose(file);
  endtask

  initial begin
    string mode;
    string response_file;
    int shard;
    inputs = SHIFT_INPUTS;
    if (!$value$plusargs("mode=%s", mode)) $fatal(1, "no +mode");
    read_chains();
    read_paths();
    read_patterns();
    read_ranges();
    force_sram_unknown();
    #100;
    if (mode == "serial") begin
      serial_mode = 1'b1;
      run_serial();
    end else if (mode == "direct") begin
      // simulated responses, for making small pattern files by hand
      if ($value$plusargs("responses=%s", response_file)) responses = $fopen(response_file, "w");
      run_direct();
    end else if (mode == "good") begin
      run_good();
    end else if (mode == "faults") begin
      if (!$value$plusargs("shard=%d", shard)) $fatal(1, "no +shard");
      run_faults(shard);
    end else begin
      $fatal(1, "unknown mode %s", mode);
    end
    if (mode != "faults")
      $display("%s patterns %0d compared %0d masked %0d mismatches %0d", mode.toupper(), simulated, compared,
               masked, mismatches);
    for (int r = 0; r < ranges; r++) $display("RANGE %0d-%0d", range_first[r], range_last[r]);
    $display("DONE %s", mode);
    $finish;
  end

endmodule
