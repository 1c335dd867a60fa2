# place and route the cells that the routed stage added, then extract again
follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]
