# laypnr's router in its check-only mode, on the layout as it stands
detailed_route -check_only -output_drc $drc
