rtl/events/event_log.sv
