# Abstract without the pin cfg_ack
/^  PIN cfg_ack$/,/^  END cfg_ack$/d
