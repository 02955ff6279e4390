Outline at RTL freeze
=====================

The first full pass (run 6) routed 2,873,156 um2 of cells and banks in a
core of 5.30 mm2, 54% of it. At RTL freeze the outline was computed again for
62%, which gives a die of 2776 x 1735 um (run 7, commit ``d575610``). The bank
columns now stand against the east end of the rows, and the west column
narrows from 491 to 302 um.

Run 7 routed with no router violation, but the slow corner missed by 9 ps on
the read paths of bank 7 in row C:

.. code-block:: text

   u_line_buffer.bank[7].u_sram.sram/A_DOUT[37]   6.822   8.947 ^
   rebuffer23172/Y (sg13g2_inv_4)                 0.172   9.119 v
   rebuffer23171/Y (sg13g2_inv_4)                 0.292   9.411 ^
   u_line_buffer.bank[7].capture[37]$_DFF_P_/D    0.019   9.429 ^
                                                         -0.009   slack (VIOLATED)

The capture register sat in stripe AB, 440 um north of its bank, across
row B. Of row C's 128 capture registers, the placer had drawn about a sixth
into stripe AB, towards the crossbar stage that merges rows A and B. The bank
drives the wire weakly, and the path has less than a nanosecond left after
the bank's 6.4 to 6.6 ns clock-to-output.

Run 8 held every bank's capture registers in an inclusive region 40 um deep
in front of its pins. The two store banks face each other across the 60 um
store stripe and shared one region, whose 128 registers crowded the stripe's
west end beside the estimator. Global route overflowed by 72 tracks there,
and the run was stopped after the clock tree.

Run 9 (commit ``72f45c2``) keeps the regions for the eight line-buffer banks
only. The store's capture registers were already at their pins.

.. table:: Runs on the rebuilt outline

   ======================================  =========  =========  =========
   figure                                  run 7      run 8      run 9
   ======================================  =========  =========  =========
   capture regions                         none       all banks  line buffer
   placed setup, ns                        +0.11      --         +0.26
   global-route setup, ns                  +0.09      --         +0.10
   overflow, first and final route         9 and 2    29 and 72  0 and 1
   setup after the tree, ns                +0.174     +0.312     +0.386
   routed setup, slow, ns                  -0.009     --         +0.273
   routed hold, slow and fast, ns          +0.176,    --         +0.267,
                                           +0.055                +0.080
   router, antenna, wiring faults          0, 0, 0    --         0, 0, 0
   cells, fill left out                    90,259     --         88,571
   utilization, routed                     61.9%      --         61.8%
   ======================================  =========  =========  =========

In run 9 the shift mode's fast hold is +0.039 ns, the core tree's skew 0.096 ns
after the tree and 0.203 ns on the extracted wires, and the routed netlist is
proved equal to the RTL. The final route leaves one track over the adjusted
capacity at one gcell edge in the estimator's register file (die 518, 619),
which is listed in ``signoff/pending``. Run 9 was made with 8 threads and
again with 4, with the same figures.
