// Unknown output record

package reset_watch_pkg;

  class reset_watch;
    int    samples [string];
    int    unknown_cycles [string];
    int    first_cycle [string];
    int    last_cycle [string];
    bit    is_control [string];
    string names [$];

    // Record one sample of an output; a control output must never be unknown
    function void sample(string name, bit control, bit unknown, int cycle);
      if (!is_control.exists(name)) begin
        is_control[name] = control;
        unknown_cycles[name] = 0;
        samples[name] = 0;
        names.push_back(name);
      end
      samples[name]++;
      if (unknown) begin
        if (unknown_cycles[name] == 0) first_cycle[name] = cycle;
        last_cycle[name] = cycle;
        unknown_cycles[name]++;
      end
    endfunction

    // Print every output that was unknown and return the number of control outputs among them
    function int report();
      int failures = 0;
      int controls = 0;
      foreach (names[index]) begin
        string name = names[index];
        if (is_control[name]) controls++;
        if (unknown_cycles[name] == 0) continue;
        if (is_control[name]) begin
          failures++;
          $display("RESET FAIL control output %s unknown in %0d of %0d samples (cycles %0d to %0d)", name,
                   unknown_cycles[name], samples[name], first_cycle[name], last_cycle[name]);
        end else begin
          $display("RESET data output %s unknown in %0d of %0d samples (cycles %0d to %0d), allowed", name,
                   unknown_cycles[name], samples[name], first_cycle[name], last_cycle[name]);
        end
      end
      $display("RESET %0d control outputs checked, %0d unknown", controls, failures);
      return (controls == 0) ? 1 : failures;
    endfunction
  endclass

endpackage
