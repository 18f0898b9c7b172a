# TIMING REPAIR
# In the top's global routes of r16 setup repair ran 45 minutes and left
# -211 ps at a partition's reg_addr input, and hold repair then needed over
# an hour, on a tree whose skew was 465 ps. With the tree rebuilt (r24), the
# global route read -131.7 ps of setup at SS against the tree stage's
# -24.3 ps, most of it through the placement's weak buffers on the register
# bus and inside the register block, and -62.0 ps of hold at FF on scan
# inputs. The global route repairs setup once more, as at the partition.
#
# Hold is not repaired here. With SS and FF loaded together, the divided
# cfg_clk takes the slow corner's latency up to its divider at FF too: the
# global route of r27 found 2,091 hold misses led by -181.7 ps on the cfg
# registers, which FF alone meets, spent about 40 minutes on them and
# inserted 9 buffers. Hold is repaired at FF alone in the timing ECO
# (flow/router/timing_eco.tcl).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose
set grt_timing_repair 0
