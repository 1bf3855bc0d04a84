# Hold repair on the endpoints that miss only
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
