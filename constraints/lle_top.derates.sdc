source constraints/derates.sdc
# The register file macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]
