# Setup repair changes cells of failing paths alone
proc repair_options {} { list -skip_placing_again -few_cells }
