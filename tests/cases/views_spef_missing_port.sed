# SPEF whose port section lacks band2_valid
/^\*PORTS$/,/^$/{
/^band2_valid I$/d
}
