# the clear-all's net as if it ran 60 fF of wire
set_load 60 [get_nets eco_clear_all_n]
