// AVESTA engine parameters

package avesta_pkg;

  // lane count and step lengths
  // The bench builds other lane counts with AVESTA_MAC_LANES, and synthesis reads the default.
`ifdef AVESTA_MAC_LANES
  parameter int MAC_LANES = `AVESTA_MAC_LANES;
`else
  parameter int MAC_LANES = 2;
`endif
  parameter int SWITCH_STEP_CYCLES = 8;
  parameter int MACHINE_STEP_CYCLES = 72 / MAC_LANES;

  // phase output latency from a switch step's first edge
  parameter int PHASE_LATENCY = 10;

  // settle count loaded by a reciprocal seed
  parameter int SETTLE_STEPS = 8;

  // unit clock drain after a halt
  parameter int DRAIN_CYCLES = 12;

endpackage
