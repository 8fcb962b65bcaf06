# laypnr as the timer of mk/flat.mk (make flat-timing FLAT_ENGINE=laypnr)
#
# It runs the same scripts some ten times faster than OpenSTA. Its figures
# differ from OpenSTA's on ports whose delay has a -reference_pin: it takes
# the reference register's early, derated arrival for the external capture,
# where OpenSTA and sign-off take the late one. On the partition alone that
# reads the worst output 25 ps worse.

FLAT_RUN_laypnr = laypnr -threads $(FLAT_THREADS) -exit
