# Bad input for the late_reload run, on rtl/hfb_tap_bank.sv: a reload that loses the
# read port in its request clock is forgotten instead of waiting.
s/reload_waiting <= ~reload_read_grant;/reload_waiting <= 1'b0;/
