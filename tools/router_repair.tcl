# Settings of laypnr's setup repair, sourced ahead of the stages that repair
# (detailed placement at both levels; clock tree and global route at the top;
# given by tools.mk) and by the top's repair on routed wires, since the
# database does not keep them.
#
# Setup repair went by its worst end and stopped early once that end was out
# of reach: on R29 a partition's deadline report into admission (-391 ps)
# left the rest of the top at -310 ps, where R28, whose worst end was within
# reach, had ended at -150 ps. Repair now goes on with the ends that are
# within reach and holds the worst. The placed top had over four times its
# cell area free, so area is priced at 10% of the period's worth. The
# partition takes the same settings for its repair at placement.
set_opt_config -close_reachable 1 -area_per_period 10
