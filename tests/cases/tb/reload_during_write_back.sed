# Bad input for the late_reload run, on rtl/hfb_lms.sv: a reload no longer waits for an
# LMS write-back of its state, so it reads the entry in the clock it is written.
/^ *& ~\(\(lms_write_grant != 2'b00\) & \(cal_state == window_state\)\)$/d
