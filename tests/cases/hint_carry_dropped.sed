# Drop the carry between byte groups of the metadata line's block in the counter cache hint (an OR made an AND)
s/group_in\[g + 1\] = carries\[g\] | (group_in\[g\] & (&sums\[8 \* g +: 8\]));/group_in[g + 1] = carries[g] \& (group_in[g] \& (\&sums[8 * g +: 8]));/
