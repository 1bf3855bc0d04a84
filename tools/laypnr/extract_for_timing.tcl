# laypnr's extraction for timing, which keeps the parasitics for the session's timer
extract_parasitics -ext_model_file $env(RCX_FILE) -for_timing
