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
SEED = 4
PLACER = static
# Route with router1, because router2 did not converge on the whole image with
# any floorplan tried.
ROUTER = router1
PNR_OPTIONS = --placer $(PLACER) --router $(ROUTER) --threads 1
# Stop a seed after 10 hours, because the static placer has no iteration limit
# and never ends when it cannot spread the cells.
PNR_TIMEOUT = 36000
FLOORPLAN = flow/floorplan.py
# Use the column halves until both partitions pack to their target, because the
# current partitions overfill the bands of flow/floorplan.tsv and the wide bands
# fill multiplier row 58.
FLOORPLAN_TABLE = flow/floorplan_halves.tsv

# flash, 128 Mbit configuration part
FLASH_MBIT = 128
GOLDEN_ADDRESS = 0x400000
# This ecpmulti aborts unless one --address is given, so a second golden copy
# fills the slot after the golden image and everything from the golden
# address up stays read-only.
SPARE_ADDRESS = 0x800000
