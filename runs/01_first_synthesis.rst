First synthesis
===============

The whole RTL at ``LANES = 4`` was synthesized for the first time at commit
a0f649b (``make synth``), to count cells against the plan and to choose
``LANES``.

.. table:: Cell count

   ==============================  ========  ============
   kind                            count     area (um2)
   ==============================  ========  ============
   all cells                       73,093    2,535,783
   cells without buffers or ties   69,761    2,504,072
   flip-flops                      11,435    560,515
   clock gates                     218       6,724
   macros                          10        1,387,180
   ==============================  ========  ============

Of the flip-flops, 10,916 (95.5%) sit behind clock gates. The standard cells
take 1.15 mm2 against the plan's 1.9 mm2, and synthesis estimated the 8 ns
clock met with 0.20 ns to spare.

``LANES`` stays at 4. It is the largest accepted value and the only one that
meets the 320-cycle line period, so it is also the value that comes nearest
the planned 105,000 instances. The design is smaller than the plan expects,
and nothing was added to make up the difference. Scan, the clock tree and
hold repair will add to the count later. The outline stays the plan's until
RTL freeze, so utilization reads about 52% instead of 62% (see
*First placement and global route*).
