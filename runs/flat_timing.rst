Flat timing
===========

``make flat-timing`` timed the cluster flat in OpenSTA, from the final netlists of both levels with each level's extracted SPEF (the lane's read once for each of ``u_lane0`` to ``u_lane3``), in both modes at SS and FF, one corner a session. It also timed each level alone, the lane against its port budgets and the cluster on the lane's timing views, and compared them. The functional mode holds ``scan_en`` low at both levels, as sign-off does. The excerpt below is from ``build/flat_timing/summary.txt``, which the target writes, on the routed lane and the routed cluster of *Cluster routing and sign-off run*. All figures are in ps.

.. code-block:: text

   ===== ====== ========= ========= ========== ======== ======== ==========
   Mode  Corner Setup WNS Setup TNS Violations Hold WNS Hold TNS Violations
   ===== ====== ========= ========= ========== ======== ======== ==========
   func  SS     15.0      0.0       0          -14.9    -14.9    1
   func  FF     158.7     0.0       0          -3.0     -11.0    11
   shift SS     3136.9    0.0       0          -20.3    -23.3    2
   shift FF     3280.9    0.0       0          -7.2     -13.1    2

.. code-block:: text

   ===== ====== ===== =========== ========= ============ ========= ======== =========== ========
   Mode  Corner Check Inside flat Into flat Into cluster Into lane Out flat Out cluster Out lane
   ===== ====== ===== =========== ========= ============ ========= ======== =========== ========
   func  SS     setup 21.4        435.8     447.7        144.3     322.1    297.6       212.0
   func  SS     hold  17.0        25.0      30.1         7.3       10.1     37.4        60.2
   func  FF     setup 507.1       550.6     580.3        274.8     519.2    570.7       313.0
   func  FF     hold  2.5         19.6      16.3         7.6       5.4      22.6        29.2
   shift SS     setup 8910.4      6668.9    6681.1       3703.6    6695.7   6715.4      3775.4
   shift SS     hold  24.5        19.5      24.3         4.5       57.1     69.5        80.7
   shift FF     setup 9396.1      6779.6    6809.4       3830.2    6749.7   6786.2      3870.9
   shift FF     hold  2.5         21.1      11.9         9.2       37.3     22.6        37.5

Flat slack lies within 2.9 ps of the lane alone and within 0.5 ps of the cluster alone. The largest difference is the lane's hold at SS, 14.1 ps alone and 17.0 ps flat.

Setup meets in both modes at both corners (+15.0 ps at SS in the functional mode). Hold misses at a few endpoints. In the functional mode the worst is the path from the port ``scan_in[19]`` to the first register of its chain in the sequencer, which sign-off also reports: −14.9 ps at SS (one endpoint) and −3.0 ps at FF (11 endpoints, 11.0 ps in all). In the shift mode flat timing reads −20.3 ps at SS (two endpoints), where sign-off, on the lanes' views, reads −12.3 ps. Inside the lanes and across their boundaries every path meets. A first run, with ``scan_en`` free in the cluster's functional mode, gave −92.1 ps of setup at SS, all on ``scan_en`` paths to the clock gates' test enables.
