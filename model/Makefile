# Bit-exact model build

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(MODEL_DIR)/..)
BUILD_DIR ?= $(ROOT)/build/model
TEST_DIR := $(ROOT)/tests/model

CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra -fPIC
ARFLAGS := rcs

LIB_SOURCES := $(MODEL_DIR)/arith.cpp $(MODEL_DIR)/hil_model.cpp
LIB_OBJECTS := $(patsubst $(MODEL_DIR)/%.cpp,$(BUILD_DIR)/%.o,$(LIB_SOURCES))
LIBRARY := $(BUILD_DIR)/libhilmodel.a
HILSIM := $(BUILD_DIR)/hilsim
TESTS := $(BUILD_DIR)/model_tests

.PHONY: all lib hilsim tests test mutants check ready flags clean

all: $(LIBRARY) $(HILSIM) $(TESTS)

lib: $(LIBRARY)
hilsim: $(HILSIM)
tests: $(TESTS)

$(BUILD_DIR):
	mkdir -p "$$(readlink -m $@)"

$(BUILD_DIR)/%.o: $(MODEL_DIR)/%.cpp $(MODEL_DIR)/hil_model.h | $(BUILD_DIR)
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) -c $< -o $@

$(LIBRARY): $(LIB_OBJECTS)
	rm -f $@
	$(AR) $(ARFLAGS) $@ $^

$(HILSIM): $(MODEL_DIR)/hilsim.cpp $(LIBRARY)
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) $< $(LIBRARY) -o $@

$(TESTS): $(TEST_DIR)/model_tests.cpp $(MODEL_DIR)/hil_model.h $(LIBRARY)
	$(CXX) $(CXXFLAGS) -I$(MODEL_DIR) $< $(LIBRARY) -o $@

# The unit tests run last, so their count is the final line of the log.
test: $(TESTS) $(HILSIM)
	sh $(TEST_DIR)/check_runner.sh $(TESTS)
	sh $(TEST_DIR)/check_hilsim.sh $(HILSIM) $(BUILD_DIR)/hilsim_check
	$(TESTS)

# planted faults in copies of the model, each must fail a unit test
mutants:
	python3 $(TEST_DIR)/model_mutants.py $(BUILD_DIR)/mutants

check: test mutants

# marker for the testbench once hilsim runs a hand-made image
ready: $(HILSIM)
	sh $(TEST_DIR)/check_hilsim.sh $(HILSIM) $(BUILD_DIR)/hilsim_check
	touch $(BUILD_DIR)/READY

# compile and link flags for a testbench that links the model
flags:
	@echo "MODEL_CFLAGS=-I$(MODEL_DIR)"
	@echo "MODEL_LIBS=$(LIBRARY)"

clean:
	rm -rf $(BUILD_DIR)
