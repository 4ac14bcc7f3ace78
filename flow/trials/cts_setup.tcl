# No setup repair on the placement's wire estimates behind the tree; the global-route repair is the first
set cts_setup_repair 0
