// Levels present as RTL, for the bound rules
package vpu_rules_pkg;

  // The rules run with make bench-rules, on the RTL of both levels. Each rule also marks its own level here and
  // reports only while both levels are RTL, so that a run with either level as a netlist stays as it was.
  bit slice_rtl = 1'b0;
  bit top_rtl = 1'b0;

  function automatic bit both_levels();
    return slice_rtl && top_rtl;
  endfunction

endpackage
