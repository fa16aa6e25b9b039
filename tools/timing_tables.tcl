# Cell delays by the tables alone

# Time every gate input on its own, as the sign-off engine does. The place
# and route tool otherwise adds a delay where it takes two inputs of one
# gate to switch together, which sign-off never adds.
set_joint_inputs 0
puts "timing_tables: cell delays by the Liberty tables alone"
