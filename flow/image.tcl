read_db $::env(FLOW_INPUT)
save_image -resolution 1.0 $::env(FLOW_OUTPUT)
