# mirroring breaks ties by the order of objects in memory. After the tree
# and its repairs, or with the libraries and constraints loaded, that order
# changed from run to run on byte-identical databases (17,843 to 17,847
# cells of the intake); from the database alone it repeats
read_db $::env(BUILD_DIR)/4_cts_tree.odb
optimize_mirroring
check_placement
write_db $::env(BUILD_DIR)/4_cts.odb
