# Turn the first XOR gate of a netlist into an XNOR
0,/^\( *\)XOR2x2_ASAP7_75t_R /s//\1XNOR2x2_ASAP7_75t_R /
