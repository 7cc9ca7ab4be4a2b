// ECP5 primitives for lint

// The installed Yosys models are read as they are. Their parse warnings are
// turned off here and the rest in lint.vlt.
/* verilator lint_off SPECIFYIGN */
/* verilator lint_off MODDUP */
`include "cells_sim.v"
`include "cells_bb.v"
