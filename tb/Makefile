# Top-level testbench

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-print-directory

TB_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB_DIR)/..)
BUILD ?= $(ROOT)/build/tb
RTL_FILES ?= rtl/files.f
PYTHON ?= python3
JOBS ?= 3

# name of the 16 x 32-bit state storage inside solver_partition
STATE_STORAGE ?= state

OBJ := $(BUILD)/obj
COV := $(BUILD)/coverage
CASES := $(BUILD)/cases
LOGS := $(BUILD)/logs
MODEL_LIB := $(BUILD)/model/libhilmodel.a
TB_CASES := $(ROOT)/tests/cases/tb
CIRCUITS := $(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.cir)))

# -march=native is left out because gcc 12 miscompiles under it here.
# The PLL models need --timing, and with it C++20 coroutines.
CXX_FLAGS := -O2 -std=c++20 -Wall -Wextra -I$(ROOT)/model -I$(TB_DIR)
VERILATOR_COMMON := --top-module tb_top --timing --timescale 1ps/1ps +define+TB_STATE_STORAGE=$(STATE_STORAGE) \
    $(wildcard $(ROOT)/rtl/*/lint.vlt)

# hil_top with the shell, and the models at its pins from tb/models.f
RTL_LIST = $(PYTHON) $(TB_DIR)/rtl_list.py --with-shell $(ROOT) $(RTL_FILES)
MODEL_FILES := $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' $(TB_DIR)/models.f)
TB_VERILOG = tb/tb_top.sv $(MODEL_FILES) $$($(RTL_LIST))
RTL_DEPS := $(addprefix $(ROOT)/,$(shell $(RTL_LIST) 2>/dev/null) $(MODEL_FILES)) $(TB_DIR)/models.f \
    $(wildcard $(ROOT)/rtl/files.f $(ROOT)/rtl/*/files.f $(ROOT)/rtl/*/lint.vlt)
SOURCES := $(wildcard $(TB_DIR)/*.cpp)
HEADERS := $(wildcard $(TB_DIR)/*.h)

.PHONY: all build lint short full coverage icarus netlist cases model clean

all: build

need_rtl = test -f $(ROOT)/$(RTL_FILES) || { echo "$(RTL_FILES) is missing, hil_top cannot be built"; exit 1; }; \
    $(RTL_LIST) > /dev/null

# bit-exact model, built apart from the model's own tree
model: $(MODEL_LIB)
$(MODEL_LIB): $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h)
	$(MAKE) -C $(ROOT)/model BUILD_DIR=$(BUILD)/model lib

# compiled circuits
cases: $(foreach circuit,$(CIRCUITS),$(CASES)/$(circuit).img) $(CASES)/stimuli.done
$(CASES)/stimuli.done: $(TB_CASES)/stimuli.list $(TB_DIR)/make_stimulus.py
	mkdir -p $(CASES)
	$(PYTHON) $(TB_DIR)/make_stimulus.py $< $(CASES)
	touch $@
$(CASES)/%.img: $(ROOT)/tests/cases/%.cir $(wildcard $(ROOT)/compiler/hilc/*.py)
	mkdir -p $(CASES)
	cd $(ROOT) && PYTHONPATH=compiler $(PYTHON) -m hilc $< -o $(CASES)

# Verilated testbench
build: $(OBJ)/Vtb_top

# OUTPUT_GROUPS=0 compiles every Verilator file on its own, so that with ccache a
# one-line RTL change recompiles one file. The planted faults build this way.
OUTPUT_GROUPS ?=
$(OBJ)/Vtb_top: $(SOURCES) $(HEADERS) $(TB_DIR)/tb_top.sv $(MODEL_LIB) $(RTL_DEPS)
	@$(need_rtl)
	mkdir -p $(OBJ)
	cd $(ROOT) && verilator --cc --exe --build -j 3 $(if $(OUTPUT_GROUPS),--output-groups $(OUTPUT_GROUPS)) \
	    -Wno-fatal -Wno-lint -Wno-style $(VERILATOR_COMMON) \
	    --Mdir $(OBJ) -o Vtb_top -CFLAGS "$(CXX_FLAGS)" -LDFLAGS "$(MODEL_LIB)" \
	    $(TB_VERILOG) $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -n 30 $(BUILD)/build.log; exit 1; }
	@grep -c "%Warning" $(BUILD)/build.log | sed 's/^/verilator warnings (see build.log): /' || true

lint: $(OBJ)/Vtb_top
	@$(need_rtl)
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --lint-only -Wall $(VERILATOR_COMMON) $(TB_DIR)/lint.vlt $(TB_VERILOG)
	@echo "lint: tb_top clean"
	g++ -fsyntax-only $(CXX_FLAGS) -Werror -isystem $$(verilator --getenv VERILATOR_ROOT)/include \
	    -isystem $$(verilator --getenv VERILATOR_ROOT)/include/vltstd -isystem $(OBJ) $(SOURCES)
	@echo "lint: harness compiles without warnings"
	bash -n $(TB_DIR)/run_list.sh $(TB_DIR)/selftest.sh
	$(PYTHON) -c "import ast, sys; [ast.parse(open(name).read(), name) for name in sys.argv[1:]]" \
	    $(TB_DIR)/rtl_list.py $(TB_DIR)/coverage_summary.py $(TB_DIR)/make_stimulus.py
	@echo "lint: scripts parse"

# The short list is what CI runs; negative checks in it must fail on their bad input.
short: build cases
	bash $(TB_DIR)/selftest.sh $(OBJ)/Vtb_top $(CASES) $(TB_CASES) $(BUILD)/selftest
	bash $(TB_DIR)/run_list.sh $(OBJ)/Vtb_top $(TB_CASES)/short.list $(CASES) $(TB_CASES) $(LOGS)/short $(JOBS)

# a shorter cut of the short list for the planted-fault runs
planted: build cases
	bash $(TB_DIR)/run_list.sh $(OBJ)/Vtb_top $(TB_CASES)/planted.list $(CASES) $(TB_CASES) $(LOGS)/planted $(JOBS)

full: build cases
	bash $(TB_DIR)/run_list.sh $(OBJ)/Vtb_top $(TB_CASES)/full.list $(CASES) $(TB_CASES) $(LOGS)/full $(JOBS)

# line coverage of the RTL over the short list
coverage: $(MODEL_LIB) cases
	@$(need_rtl)
	mkdir -p $(COV)/obj $(COV)/data
	rm -f $(COV)/data/*.dat
	cd $(ROOT) && verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style --coverage-line \
	    $(VERILATOR_COMMON) --Mdir $(COV)/obj -o Vtb_top -CFLAGS "$(CXX_FLAGS)" -LDFLAGS "$(MODEL_LIB)" \
	    $(TB_VERILOG) $(SOURCES) > $(COV)/build.log 2>&1 || { tail -n 30 $(COV)/build.log; exit 1; }
	COVERAGE_DIR=$(COV)/data bash $(TB_DIR)/run_list.sh $(COV)/obj/Vtb_top $(TB_CASES)/short.list $(CASES) \
	    $(TB_CASES) $(LOGS)/coverage $(JOBS) || echo "coverage: some tests failed, coverage is counted anyway"
	verilator_coverage --write $(COV)/merged.dat $(COV)/data/*.dat
	$(PYTHON) $(TB_DIR)/coverage_summary.py $(COV)/merged.dat $(ROOT) --target 90

# four-state run in Icarus Verilog and the smoke test on the synthesized netlist
icarus:
	$(MAKE) -C $(TB_DIR)/fourstate BUILD=$(BUILD)/fourstate
netlist:
	$(MAKE) -C $(TB_DIR)/netlist BUILD=$(BUILD)/netlist

clean:
	rm -rf $(BUILD)
