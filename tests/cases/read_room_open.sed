# Write-out with its read limit stuck open (mutant 109)
s/assign read_room = read_used_q != 3'(READ_DEPTH);/assign read_room = 1'b1;/
