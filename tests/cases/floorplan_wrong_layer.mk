# ============================================================================
# floorplan_wrong_layer.mk  Flow settings that route signals on TopMetal1
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
