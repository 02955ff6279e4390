Runs
====

Every run that decided something has a record beside this table, named in
the last column by its title. Slack is
setup slack at the slow corner with 5% derates and ideal clocks, from the
stage's own report. Hold is not judged before the clock tree. No run has
reached detailed routing yet, so there is no DRC count. Area is the
design area that the stage reports, banks included.

.. table:: Runs

   ===  =======================  =========  ==============  =======  ========  =====  ==========  ===  ============  =========================
   no.  run                      commit     stage reached   WNS ns   TNS ns    hold   overflow    DRC  area um2      record
   ===  =======================  =========  ==============  =======  ========  =====  ==========  ===  ============  =========================
   1    first synthesis          a0f649b    synthesis       0.00     0.00      --     --          --   2,535,783     first synthesis          
   2    first placement          63920a4    global route    0.00     0.00      --     184         --   2,713,104     *First placement and global route*
   3    crossing without         a0a1371    global route    0.00     0.00      --     0           --   2,783,561     *Crossing without overflow*
        overflow
   4    swath copy fix, new      2957ad4    global route    0.00     0.00      --     3           --   2,783,862     west column              
        netlist
   5    narrow rail via stacks   1c3665f    global route    0.00     0.00      --     0           --   2,783,829     west column              
   ===  =======================  =========  ==============  =======  ========  =====  ==========  ===  ============  =========================
