# EXCEPTION ON A SCAN INPUT
# Read after the partition's shift constraints: a hold exception on the SI pins of the
# synchronizers' first stages, which do load while shifting.
set_false_path -hold -to [get_pins *sync*.meta*/SI]
