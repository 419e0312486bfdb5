rtl/aqe_pkg.sv
rtl/aqe_sync.sv
rtl/aqe_async_fifo.sv
rtl/aqe_clock_gate.sv
rtl/aqe_secded_encode.sv
rtl/aqe_secded_decode.sv
rtl/aqe_sram_256x64.sv
rtl/aqe_bank_fifo.sv
rtl/aqe_bank_entry.sv
rtl/aqe_bank_advance.sv
rtl/aqe_bank.sv
rtl/aqe_ingress.sv
rtl/aqe_payload_buffer.sv
rtl/aqe_retire.sv
rtl/aqe_ack_table.sv
rtl/aqe_doorbell.sv
rtl/aqe_top.sv
