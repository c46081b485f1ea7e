# PLATFORM
export PLATFORM = asap7
export NUM_CORES ?= 6

# SYNTHESIS
# The worst-case corner sets the mapping, and the first Vt named gives the flops and the clock buffers. Synthesis
# maps to LVT and RVT only. Given SLVT as well, it made 30% of the tile's cells SLVT before any repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
# ABC's area script (strash, dch, map) gives far shallower logic here than its speed script: the tile reached
# +276 ps at synthesis instead of -56 ps, for 38% more cells.
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# Cells without a scan twin, plus the scan flops and clock gates that only our scripts place.
# ORFS takes this list on make's command line because the platform overwrites DONT_USE_CELLS.
ASAP7_SYNTH_DONT_USE = SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# PLACEMENT AND REPAIR
# Repair may swap a cell to SLVT where a path needs it.
export ASAP7_PLACE_VT = LVT RVT SLVT
# Our own stages may resize scan flops and clock gates, but never bring back a flop without a scan twin.
export ASAP7_DONT_USE = DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* DFFHQN* DFFLQN*
export ASAP7_CORNERS = SS FF
