rtl/events/event_log.sv
rtl/events/event_sender.sv
rtl/events/core_event_sources.sv
