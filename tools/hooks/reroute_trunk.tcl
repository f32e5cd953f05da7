# Route the failing trunk nets again, first and on the layers of their
# guides, with another seed for the router's choices
detailed_route -first_nets $failing -no_timing -or_seed $reroute_round -output_drc $::violations_file -verbose 0
