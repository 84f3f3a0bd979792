# Bond pad loads for estimated wires

# Load every port with its bond pad. Extraction gives each port net about
# 1.6 pF of pad metal, which wire estimates leave out, and the board driver
# then takes about 1.8 ns to charge it. Without this load the repairs see
# the inputs early and pad them with hold buffers that break setup later.
set_load -wire_load $bond_pad_load [all_inputs]
set_load -wire_load $bond_pad_load [all_outputs]
