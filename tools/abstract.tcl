# abstract whose obstructions follow the metal within the given distance of the edge and close each
# busy layer further in
write_abstract_lef -edge_detail $::abstract_edge $::abstract_file
