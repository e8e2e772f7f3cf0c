# Clocks and port electrics only, so every port path is left untimed
source constraints/clocks.sdc
