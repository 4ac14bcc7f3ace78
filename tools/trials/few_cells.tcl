# Setup repair changes cells of failing paths alone, and gives slack beyond its aim for area
proc repair_options {} { list -skip_placing_again -few_cells }
