RUN := ./run_model.sh

.PHONY: check faults link_traffic link_traffic_progress link_restart link_lanes link_lanes_progress reassembly reassembly_progress

check: link_traffic link_traffic_progress link_restart link_lanes link_lanes_progress reassembly reassembly_progress

# link protocol, one fault class per run so that each run ends within 300 s
link_traffic:
	$(RUN) link.m $@ FAULTS=0 VECTORS=0 PROGRESS=false

link_traffic_progress:
	$(RUN) link.m $@ FAULTS=0 VECTORS=6

link_restart:
	$(RUN) link.m $@ FAULTS=2 VECTORS=1 LANE_FAULTS=false

link_lanes:
	$(RUN) link.m $@ FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false

link_lanes_progress:
	$(RUN) link.m $@ FAULTS=1 VECTORS=1 CORE_FAULTS=false

# reassembly pipeline, five vectors for safety and four for liveness
reassembly:
	$(RUN) reassembly.m $@ VECTORS=5 PROGRESS=false

reassembly_progress:
	$(RUN) reassembly.m $@ VECTORS=4

# each rule as first written must make its model fail
faults:
	EXPECT="left OPEN on a flit of its own handshake" $(RUN) link.m fault_open_leave FAULTS=1 VECTORS=1 CORE_FAULTS=false FIX_OPEN_LEAVE=false
	EXPECT="violated" $(RUN) link.m fault_take_heard FAULTS=2 VECTORS=1 LANE_FAULTS=false FIX_TAKE_HEARD=false
	EXPECT="violated" $(RUN) link.m fault_adopt FAULTS=2 VECTORS=1 LANE_FAULTS=false FIX_ADOPT=false
	EXPECT="before the sender accepted it" $(RUN) link.m fault_report_valid FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false FIX_REPORT_VALID=false
	EXPECT="stale vector" $(RUN) link.m fault_leave_drain FAULTS=2 VECTORS=1 LANE_FAULTS=false FIX_LEAVE_DRAIN=false
	EXPECT="flit slots add up" $(RUN) link.m fault_tx_slots FAULTS=1 VECTORS=2 CORE_FAULTS=false PROGRESS=false FIX_TX_SLOTS=false
	EXPECT="violated" $(RUN) link.m fault_timer_one FAULTS=1 VECTORS=1 CORE_FAULTS=false FIX_TIMER_ONE=false
	EXPECT="beat written into a free entry" $(RUN) reassembly.m fault_epoch_head VECTORS=5 PROGRESS=false FIX_EPOCH_NEXT_HEAD=false
	EXPECT="beat written into a free entry" $(RUN) reassembly.m fault_late_beat VECTORS=6 PROGRESS=false LATE_BOUND=false
	EXPECT="violated" $(RUN) reassembly.m fault_reassembly_timer VECTORS=2 FIX_TIMER_ONE=false
