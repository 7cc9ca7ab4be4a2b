"""Model compiler for the aventurine HIL image."""

STEP = 1e-6
TICKS = 150
GATE_CLOCK = 150e6
