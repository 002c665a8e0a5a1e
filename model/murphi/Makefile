RUN := ./run_model.sh

LINK_RUNS := link_traffic link_traffic_progress link_restart link_restart_progress link_restart_vector link_restart_half link_restart_wrap link_restart_pair link_restart_range link_trace link_lanes link_lanes_progress link_mixed
REASSEMBLY_RUNS := reassembly reassembly_progress

.PHONY: check faults $(LINK_RUNS) $(REASSEMBLY_RUNS)

check: $(LINK_RUNS) $(REASSEMBLY_RUNS)

# link protocol, cut so that each run ends within 300 s
link_traffic:
	$(RUN) link.m $@ FAULTS=0 VECTORS=0 PROGRESS=false

link_traffic_progress:
	$(RUN) link.m $@ FAULTS=0 VECTORS=6

link_restart:
	$(RUN) link.m $@ FAULTS=2 VECTORS=1 LANE_FAULTS=false PROGRESS=false

link_restart_progress:
	$(RUN) link.m $@ FAULTS=2 LANE_FAULTS=false TRAFFIC=false NEXT_LIMIT=2

link_restart_vector:
	$(RUN) link.m $@ FAULTS=2 VECTORS=1 MAXF=1 WD=2 LANE_FAULTS=false

# serial order across the half-way point and across the wrap from 15 to 1
link_restart_half:
	$(RUN) link.m $@ FAULTS=2 LANE_FAULTS=false TRAFFIC=false START_G=8

link_restart_wrap:
	$(RUN) link.m $@ FAULTS=2 LANE_FAULTS=false TRAFFIC=false START_G=14

# from a pair on 7, where a fresh die's 1 once fell inside the serial order
link_restart_pair:
	$(RUN) link.m $@ FAULTS=2 LANE_FAULTS=false TRAFFIC=false START_G=7

# next() makes at most two numbers while a flit is on a link, so three
# numbers made by next() are enough for serial order in the model
link_restart_range:
	$(RUN) link.m $@ FAULTS=2 LANE_FAULTS=false TRAFFIC=false GN=5

# from the first step of the skew trace of the Faults found table
link_trace:
	$(RUN) link.m $@ FAULTS=2 TRAFFIC=false START_TRACE=true

link_lanes:
	$(RUN) link.m $@ FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false

link_lanes_progress:
	$(RUN) link.m $@ FAULTS=1 VECTORS=1 CORE_FAULTS=false

link_mixed:
	$(RUN) link.m $@ FAULTS=2 CORE_MAX=1 LANE_MAX=1 TRAFFIC=false

# reassembly pipeline, five vectors for safety and four for liveness
reassembly:
	$(RUN) reassembly.m $@ VECTORS=5 PROGRESS=false

reassembly_progress:
	$(RUN) reassembly.m $@ VECTORS=4

# each rule as first written, and each bound of the link model taken away,
# must make its model fail
faults:
	EXPECT="left OPEN on a flit of its own handshake" $(RUN) link.m fault_open_leave FAULTS=1 VECTORS=1 CORE_FAULTS=false FIX_OPEN_LEAVE=false
	EXPECT="violated" $(RUN) link.m fault_take_heard FAULTS=2 LANE_FAULTS=false TRAFFIC=false FIX_TAKE_HEARD=false
	EXPECT="violated" $(RUN) link.m fault_adopt FAULTS=2 LANE_FAULTS=false TRAFFIC=false FIX_ADOPT=false
	EXPECT="more often than the dies were reset" $(RUN) link.m fault_pair_bottom FAULTS=2 LANE_FAULTS=false TRAFFIC=false START_G=7 PAIR_BOTTOM=false
	EXPECT="violated" $(RUN) link.m fault_serial FAULTS=2 TRAFFIC=false START_TRACE=true FIX_SERIAL=false
	EXPECT="more often than the dies were reset" $(RUN) link.m fault_serial_resets FAULTS=2 LANE_FAULTS=false TRAFFIC=false PROGRESS=false FIX_SERIAL=false
	EXPECT="violated" $(RUN) link.m fault_candidate FAULTS=2 LANE_FAULTS=false TRAFFIC=false FIX_ADOPT_PROPOSE=false FIX_PASS=false FIX_ADOPT_HEARD=false
	EXPECT="violated" $(RUN) link.m fault_adopt_propose FAULTS=2 LANE_FAULTS=false TRAFFIC=false FIX_ADOPT_PROPOSE=false
	EXPECT="violated" $(RUN) link.m fault_pass FAULTS=2 LANE_FAULTS=false TRAFFIC=false FIX_PASS=false
	EXPECT="more often than the dies were reset" $(RUN) link.m fault_adopt_heard FAULTS=2 LANE_FAULTS=false TRAFFIC=false PROGRESS=false FIX_ADOPT_HEARD=false
	EXPECT="without a reset of the sibling" $(RUN) link.m fault_working_link FAULTS=2 VECTORS=1 LANE_FAULTS=false PROGRESS=false SKEW_BOUND=false FIX_ADOPT_HEARD=false COUNT_RESTARTS=false
	EXPECT="more numbers made by next()" $(RUN) link.m fault_skew FAULTS=2 LANE_FAULTS=false TRAFFIC=false PROGRESS=false SKEW_BOUND=false NEXT_LIMIT=2
	EXPECT="more numbers made by next()" $(RUN) link.m fault_next_limit FAULTS=2 LANE_FAULTS=false TRAFFIC=false PROGRESS=false NEXT_LIMIT=1
	EXPECT="violated" $(RUN) link.m fault_serial_range FAULTS=2 LANE_FAULTS=false TRAFFIC=false GN=4
	EXPECT="before the sender accepted it" $(RUN) link.m fault_report_valid FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false FIX_REPORT_VALID=false
	EXPECT="stale vector" $(RUN) link.m fault_leave_drain FAULTS=2 VECTORS=1 LANE_FAULTS=false FIX_LEAVE_DRAIN=false
	EXPECT="flit slots add up" $(RUN) link.m fault_tx_slots FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false FIX_TX_SLOTS=false
	EXPECT="violated" $(RUN) link.m fault_timer_one FAULTS=1 VECTORS=1 CORE_FAULTS=false FIX_TIMER_ONE=false
	EXPECT="beat written into a free entry" $(RUN) reassembly.m fault_epoch_head VECTORS=5 PROGRESS=false FIX_EPOCH_NEXT_HEAD=false
	EXPECT="beat written into a free entry" $(RUN) reassembly.m fault_late_beat VECTORS=6 PROGRESS=false LATE_BOUND=false
	EXPECT="violated" $(RUN) reassembly.m fault_reassembly_timer VECTORS=2 FIX_TIMER_ONE=false
