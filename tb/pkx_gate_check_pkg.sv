// Edge counts of the clock-gate checkers, summed over the gates of each kind.
package pkx_gate_check_pkg;

  int     open_gates [string];
  int     gates [string];
  longint passed [string];
  longint blocked [string];
  longint reset [string];
  longint fewest_blocked [string];
  longint fewest_reset [string];

  function automatic void enter(string site);
    if (!gates.exists(site)) begin
      open_gates[site] = 0;
      gates[site] = 0;
      passed[site] = 0;
      blocked[site] = 0;
      reset[site] = 0;
      fewest_blocked[site] = -1;
      fewest_reset[site] = -1;
    end
    open_gates[site] = open_gates[site] + 1;
    gates[site] = gates[site] + 1;
  endfunction

  // The last gate of a kind to finish prints the kind's line.
  function automatic void leave(string site, longint passed_edges, longint blocked_edges, longint reset_edges);
    passed[site] = passed[site] + passed_edges;
    blocked[site] = blocked[site] + blocked_edges;
    reset[site] = reset[site] + reset_edges;
    if (fewest_blocked[site] < 0 || blocked_edges < fewest_blocked[site]) fewest_blocked[site] = blocked_edges;
    if (fewest_reset[site] < 0 || reset_edges < fewest_reset[site]) fewest_reset[site] = reset_edges;
    open_gates[site] = open_gates[site] - 1;
    if (open_gates[site] == 0) begin
      $display("GATE CHECK %s: %0d gates, %0d edges passed, %0d blocked (at least %0d a gate), %0d in reset (at least %0d a gate)",
               site, gates[site], passed[site], blocked[site], fewest_blocked[site], reset[site], fewest_reset[site]);
    end
  endfunction

endpackage
