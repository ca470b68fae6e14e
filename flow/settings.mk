# SYNTHESIS AND CELLS
# LVT and SLVT carry the logic and RVT the cells off the critical paths; the clock gate of the RTL is RVT.
FLOW_VTS := LVT SLVT RVT
MACROS := fakeregfile_32x46 fakeregfile_64x64
# The platform's small cells, and flops and latches without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
SYNTH_EFFORT ?= medium
