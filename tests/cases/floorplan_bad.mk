# bad settings for the floorplan check: routing up to TopMetal1 and a corridor under 170 um
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export UTILIZATION_TARGET = 52
export SCAN_CHAINS = 4
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbp_1:sg13g2_sdfrbp_1
export SCAN_SYNC_FIRST_STAGE = *stage1*
export MACRO_PLACE_HALO = 10 10
export CORRIDOR_WIDTH = 120
