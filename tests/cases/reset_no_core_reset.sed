# Tie the asynchronous reset of the core reset synchronizer inactive
/u_core_reset\.[a-z]*_stage\$_DFF/,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
