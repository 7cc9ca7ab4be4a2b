# Flow settings, LFE5U-85F-8BG381

# device
DEVICE = 85k
PACKAGE = CABGA381
SPEED = 8
TOP = hil_top
LPF = constraints/hil_top.lpf

# synthesis
# Keep wide LUTs (no -nowidelut) so the column and slot selects of the solver
# map to PFU muxes and save a LUT level on the step recurrence.
SYNTH_OPTIONS = -widelut

# place and route
SEED = 1
PLACER = static
PNR_OPTIONS = --placer $(PLACER) --threads 1

# flash, 128 Mbit configuration part
FLASH_MBIT = 128
GOLDEN_ADDRESS = 0x400000
# This ecpmulti aborts unless one --address is given, so a second golden copy
# fills the slot after the golden image and everything from the golden
# address up stays read-only.
SPARE_ADDRESS = 0x800000
