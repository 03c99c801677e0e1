# repair after routing: setup, hold and limits on extracted wires, no setup margin and the flow's hold margin
repair_on_extracted_wires 0 $::env(HOLD_MARGIN)
