# repair on extracted wires, with no setup margin and the flow's hold margin
repair_on_extracted_wires 0 $::env(HOLD_MARGIN)
