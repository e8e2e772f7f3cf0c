# Bad input for make proofs, on rtl/hfb_lms.sv: a register-port tap read reports done one
# clock before its data is taken, so TAP_DATA reads return the old entry.
s/assign tap_done = register_write_done \| register_read_delay\[2\];/assign tap_done = register_write_done | register_read_delay[1];/
