# compact slice settings with a core side that is not a whole number of sites
include flow/vpu_slice_compact/config.mk
export SLICE_CORE_SIDE = 948.20
