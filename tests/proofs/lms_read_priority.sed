# Mutant of hfb_lms: '~lms_read_now' stuck at 1 in reload_read_grant, so a reload may read
# in the clock of the LMS read
/assign reload_read_grant/,/;/s/& ~lms_read_now$/\& 1'b1/
