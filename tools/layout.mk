# Placement and routing run on laypnr, which takes OpenROAD's commands and
# the stock flow's scripts unchanged.
OPENROAD_EXE = /usr/local/bin/laypnr
