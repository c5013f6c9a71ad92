Clock tree and global route trial
=================================

The re-pipelined RTL ran through the clock tree and global route with 4 threads, with the first version of the clock
tree and route stages (clusters of at most 8 sinks, trunk buffered every 100 um, the constraints read again after
the tree, global-route reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above). The clock structure of the plan
(muxes at the core sink centroid, scan_clk trunk, balanced scan branches) is not built yet, so the tree is the
stock builder's.

Clock tree
----------

.. code-block:: text

   cts: clock roots at 970.5 880.9 um
   cts: slow corner worst setup slack 0.016 ns
   cts: slow corner worst hold slack 0.050 ns
   cts: fast corner worst setup slack 3.810 ns
   cts: fast corner worst hold slack 0.050 ns
   tns max 0.000

Setup and hold are met in the flow's own view after the tree, with the hold margin of 0.05 ns at both corners. The
stage took 2 minutes 18 seconds.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          195733         91749           46.87%             0 /  0 /  0
   Metal3          370872        188548           50.84%             0 /  0 /  0
   Metal4          498282        102534           20.58%             0 /  0 /  0
   Metal5          620561        188594           30.39%             0 /  0 /  0
   Total          1685448        571425           33.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5189889 um

The route needed 30 extra iterations (7 minutes 50 seconds) to reach zero overflow. Timing repair on global-route
parasitics started at -2.845 ns on u_mac_array.cross_wdata[4] (the write data of the cross store) and, after 1,230
iterations, stood at -2.139 ns with a total of -36.5 ns, now led by the scan data pin of
u_mac_array.drive_wdata[31]:

.. code-block:: text

     1230 |      12 |      48 |            0 |    +2.0% |  -2.139 | -36.473 | u_mac_array.drive_wdata[31]$_DFFE_PP_/SCD

Cause and next step
-------------------

Two causes show. The flow's constraints leave scan_en free, so that shift paths get hold repair, and the timer
then checks every chain hop at the functional period of its clock. Chains stitched by location still hop between
bands, and those hops lead the repair. Sign-off holds scan_en at 0 in functional mode, so these paths are timed
only in shift mode at 40 ns. The flow's functional constraints should bound the chain hops at the scan period
instead. The second miss is functional: the register that holds the cross store's write data in mac_array
missed by 2.8 ns on global-route wires. Its path report was not read in this run, so its cause (the distance from
the lane to Row N0, or logic depth) is still to be found before the next run.

Not reached in this run: detailed routing, GDS and the sign-off run. The repair on global-route parasitics was still
running when this record was written.
