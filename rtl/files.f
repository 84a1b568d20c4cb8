rtl/rtt_sync.sv
rtl/rtt_reset_sync.sv
rtl/rtt_clock_gate.sv
rtl/rtt_sram_512x32.sv
rtl/rtt_sram_256x64.sv
rtl/rtt_reg_port.sv
rtl/rtt_regs.sv
rtl/rtt_capture.sv
rtl/rtt_replica.sv
rtl/rtt_sequencer.sv
rtl/rtt_derotator.sv
rtl/rtt_lane.sv
rtl/rtt_correlator.sv
rtl/rtt_peak.sv
rtl/rtt_timestamp.sv
rtl/baarn_rtt.sv
