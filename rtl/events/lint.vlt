`verilator_config

// power-up values of the synchronizers are FPGA initial values
lint_off -rule PROCASSINIT -file "*rtl/common/*"

// event toggles and words, and the flag that the core domain has run, have no reset
lint_off -rule PROCASSINIT -file "*rtl/events/event_sender.sv"
lint_off -rule PROCASSINIT -file "*rtl/events/core_event_sources.sv" -match "*core_ran*"
