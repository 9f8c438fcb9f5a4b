# Rehearsal of the metal-only ECO stage on run r16, release 1.2's build: delay on the worst hold
# endpoint from one spare buffer. On r16's final database and the flow's extraction, timed with
# sign-off's constraints at FF in func, u_ingest/port_last's scan-in misses release 1.2's 6 ps hold
# goal at +4.50 ps (its chain predecessor in u_lane_1 drives it directly); the next endpoint reads
# +8.76 ps. The buffer drives only the scan-in pin, so the function is unchanged.
endpoint u_ingest/port_last$_DFF_P_/SI
buffer u_lane_1/_00743_ u_ingest/port_last$_DFF_P_/SI
