Flat timing
===========

``make flat-timing`` timed the cluster flat in OpenSTA, from the final netlists of both levels with each level's extracted SPEF (the lane's read once for each of ``u_lane0`` to ``u_lane3``), in both modes at SS and FF, one corner a session. It also timed each level alone, the lane against its port budgets and the cluster on the lane's timing views, and compared them. The excerpt below is from ``build/flat_timing/summary.txt``, which the target writes, on the lane of *Lane sign-off run* (fourth run) and the cluster of *Cluster routing and sign-off run* (fifth run, after the routed hold repair), at commit 5fc0f3c. All figures are in ps.

.. code-block:: text

   ===== ====== ========= ========= ========== ======== ======== ==========
   Mode  Corner Setup WNS Setup TNS Violations Hold WNS Hold TNS Violations
   ===== ====== ========= ========= ========== ======== ======== ==========
   func  SS     5.9       0.0       0          12.9     0.0      0
   func  FF     148.0     0.0       0          3.2      0.0      0
   shift SS     3123.6    0.0       0          14.3     0.0      0
   shift FF     3277.5    0.0       0          4.9      0.0      0
   ===== ====== ========= ========= ========== ======== ======== ==========

.. code-block:: text

   ===== ====== ===== =========== ========= ============ ========= ======== =========== ========
   Mode  Corner Check Inside flat Into flat Into cluster Into lane Out flat Out cluster Out lane
   ===== ====== ===== =========== ========= ============ ========= ======== =========== ========
   func  SS     setup 32.4        405.2     422.7        138.9     337.4    335.4       152.6
   func  SS     hold  14.7        85.2      80.8         5.6       14.3     41.5        62.6
   func  FF     setup 509.1       535.5     551.0        269.1     487.5    484.5       267.7
   func  FF     hold  4.2         35.8      41.8         5.7       3.6      22.1        30.6
   shift SS     setup 8921.4      6630.1    6647.7       3715.2    6639.0   6555.0      3752.8
   shift SS     hold  30.1        113.8     83.4         24.5      14.3     41.5        81.7
   shift FF     setup 9398.1      6758.8    6773.2       3836.8    6762.8   6706.9      3855.6
   shift FF     hold  4.9         35.8      41.8         6.7       10.0     22.1        39.9
   ===== ====== ===== =========== ========= ============ ========= ======== =========== ========

Flat slack lies within 3.2 ps of the lane alone and within 4.1 ps of the cluster alone. The largest differences are the lane's hold at SS in the functional mode, 11.5 ps alone and 14.7 ps flat, and the cluster's shift-mode hold at SS, 18.4 ps alone and 14.3 ps flat.

Setup and hold meet in both modes at both corners: setup +5.9 ps at SS and hold +3.2 ps at FF in the functional mode, with ``scan_en`` held low as in sign-off's functional mode, and hold +14.3 ps at SS and +4.9 ps at FF in the shift mode. Inside the lanes and across their boundaries every path meets.

The run on the fourth cluster, before the routed hold repair, read the same setup and missed hold at ten endpoints, the ten that the cluster's sign-off run reported: −3.3 ps at SS from the port ``scan_in[19]`` to the first register of its chain in the crossbar, and −2.4 ps at FF on nine scan-chain paths from the sequencer's status registers to the NoC output registers' scan inputs (7.1 ps in all).

An earlier run on the first routed cluster read hold −14.9 ps at SS in the functional mode and −20.3 ps in the shift mode, all at the cluster's scan inputs, before the port buffers and the scan inputs' own hold margin.
