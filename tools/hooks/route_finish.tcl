# the router mends its last markers, then checks the wiring by metal
finish_route
check_wiring
