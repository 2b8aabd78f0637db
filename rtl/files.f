rtl/rouen_pkg.sv
rtl/common/sync_bit.sv
rtl/common/sync_pulse.sv
rtl/common/async_fifo.sv
