# The router's own mend opens the rings of wire that detailed routing
# leaves; its check then lists opens, dead ends and rings, which sign-off
# judges.
finish_route
puts "wiring faults after detailed routing: [check_wiring -verbose]"
