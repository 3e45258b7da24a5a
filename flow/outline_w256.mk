# Release 3.2's outline (flow/outline.mk), which the derivative keeps so that
# it takes the same slot of the chip
export DIE_AREA = 0 0 277.344 214.380
export CORE_AREA = 2.160 2.160 275.184 212.220
