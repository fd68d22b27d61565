# Whatever pin scan_in[3] drives is tied low, which cuts chain 3 off its scan input
s/(scan_in\[3\])/(1'b0)/
