# Four-state run of hil_top in Icarus

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-print-directory

HERE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(HERE)/../..)
BUILD ?= $(ROOT)/build/fourstate
PYTHON ?= python3

# RTL_ROOT can point at a copy of the tree that holds the same file list
RTL_ROOT ?= $(ROOT)
RTL_FILES ?= rtl/files.f

# the short case
CIRCUIT ?= boost
STEPS ?= 20
IMAGE ?= $(BUILD)/cases/$(CIRCUIT).img
STIMULUS ?= $(BUILD)/cases/$(CIRCUIT).stim

YOSYS_DATDIR = $(shell yosys-config --datdir)
CELLS = $(YOSYS_DATDIR)/ecp5/cells_sim.v $(YOSYS_DATDIR)/ecp5/cells_ff.vh $(YOSYS_DATDIR)/ecp5/cells_io.vh
BENCH = $(HERE)/ecp5_models.sv $(HERE)/pin_bench.sv

# The installed cell library includes cells_ff.vh and cells_io.vh twice, so
# the includes are turned off and both files are read once on their own.
IVERILOG = iverilog -g2012 -DNO_INCLUDES -I$(YOSYS_DATDIR)/ecp5 -s pin_bench

.PHONY: all run planted tools cases clean
all: run planted

tools:
	@version="$$(iverilog -V 2>&1 | head -n 1 || true)"; [[ "$$version" == *"version 13."* ]] \
	    || { echo "fourstate: Icarus Verilog 13 is needed, found: $${version:-no iverilog}"; exit 1; }
	@for file in $(CELLS); do test -f $$file || { echo "fourstate: $$file is missing"; exit 1; }; done

# compiled circuit and stimulus from the tree's own compiler
cases: $(BUILD)/cases/$(CIRCUIT).img
$(BUILD)/cases/%.img: $(ROOT)/tests/cases/%.cir $(wildcard $(ROOT)/compiler/hilc/*.py)
	mkdir -p $(@D)
	cd $(ROOT) && PYTHONPATH=compiler $(PYTHON) -m hilc $< -o $(@D)

# compile, run and judge one copy of the RTL
# $(1) RTL root, $(2) output folder, $(3) plusargs
define simulate
mkdir -p $(2)
@echo "fourstate: RTL from $(1), tree $$(git -C $(1) describe --always --dirty 2>/dev/null || echo "not a git checkout")," \
    "sources $$(cat $$($(PYTHON) $(HERE)/rtl_files.py $(1) $(RTL_FILES)) | sha256sum | cut -c1-12)"
$(IVERILOG) -o $(2)/sim $(BENCH) $(CELLS) $$($(PYTHON) $(HERE)/rtl_files.py $(1) $(RTL_FILES)) \
    > $(2)/compile.log 2>&1 \
    || { echo "fourstate: iverilog -g2012 cannot compile the RTL, errors at:"; \
         grep -E ": error:|: sorry: [^c]|syntax error" $(2)/compile.log | cut -d: -f1,2 | sort -u | sed 's/^/    /'; \
         echo "fourstate: full messages in $(2)/compile.log"; exit 1; }
@echo "fourstate: compiled, running"
vvp -n $(2)/sim $(3) 2>&1 | tee $(2)/full.log | grep --line-buffered -v "^ERROR: \|^       Time: " | tee $(2)/run.log
@echo "fourstate: $$(grep -c "^ERROR: " $(2)/full.log || true) RTL assertion messages, see $(2)/full.log"
endef

run: tools $(IMAGE)
	$(call simulate,$(RTL_ROOT),$(BUILD)/run,+image=$(IMAGE) +stimulus=$(STIMULUS) +steps=$(STEPS) \
	    +skip_zero=1 +trace=$(BUILD)/run/trace.txt)
	@grep -q "^pin_bench: pass" $(BUILD)/run/run.log || { echo "fourstate: the four-state run failed"; exit 1; }
	@echo "fourstate: pass"

# A copy with the reset of the DAC frame flag removed must fail, with nSYNC unknown.
PLANTED = $(BUILD)/planted
planted: tools
	rm -rf $(PLANTED) && mkdir -p $(PLANTED)
	cp -r $(RTL_ROOT)/rtl $(PLANTED)/rtl
	sed -i '/if (rst_dac) begin/{n;/^ *framing <= 1.b0;$$/d}' $(PLANTED)/rtl/aout/analog_out.sv
	@test "$$(diff $(RTL_ROOT)/rtl/aout/analog_out.sv $(PLANTED)/rtl/aout/analog_out.sv | grep -c '^<')" = 1 \
	    || { echo "fourstate: the planted line of analog_out.sv was not found"; exit 1; }
	$(call simulate,$(PLANTED),$(PLANTED)/run,+steps=5 +timeout_us=60)
	@grep -q "^pin_bench: FAIL, .* control output" $(PLANTED)/run/run.log \
	    && grep -q "dac_sclk, dac_sync_n is" $(PLANTED)/run/run.log \
	    || { echo "fourstate: the planted reset fault was not caught"; exit 1; }
	@echo "fourstate: the planted reset fault was caught"

clean:
	rm -rf $(BUILD)
