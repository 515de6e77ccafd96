Earlier make signoff runs
=========================

``make signoff`` ran three times with both levels' build folders empty before the release run. Each later run repeated the layouts of the one before it, and the third repeated the signed-off layouts byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lane to views
     - Lane sign-off
     - Cluster to GDS
     - Cluster sign-off
     - Result
   * - first
     - 686eb18
     - 3,870 s
     - 988 s
     - 3,115 s
     - 1,880 s
     - two faults, fixed at 7d7b2d4
   * - second
     - 44fa866 to 5fc0f3c
     - 4,735 s
     - 1,141 s
     - 3,633 s
     - 2,029 s
     - ``SIGNOFF PASS`` on both levels
   * - third
     - 5c9648b
     - 3,953 s
     - 1,013 s
     - 3,186 s
     - 1,886 s
     - ``SIGNOFF PASS`` on both levels, 2 h 42 min

First run
---------

The first run, from commit 686eb18, left the cluster with a netlist loop at eight scan outputs. The target's last step also rebuilt the cluster on the placed lane's views, because it did not pass the routed lane's database to the cluster's rules. Both faults were fixed at commit 7d7b2d4, and the record is in *Cluster routing and sign-off run*.

Second run
----------

The second run, in a clean clone, signed both levels off with ``SIGNOFF PASS bcg_lane`` and ``SIGNOFF PASS bcg_cluster``, and the scan shift, the four-state check, the target checks and flat timing passed after them. The clone started at commit 44fa866 and was brought to e22484e while its lane routed and to 5fc0f3c before the cluster's sign-off run. No file that a lane stage reads changed in those steps. Detailed routing took 3,325 s on 12 threads in the lane, beside other runs, and 2,221 s on 8 threads in the cluster, and the routed hold repair took 57 s. Both final netlists, the repair's list of 27 cells and the flat timing figures equal those of the signed-off layouts.

Third run
---------

The third run, in a clean clone of commit 5c9648b with an empty ``HOME``, also built the cluster's hand-off views and the hand-off set. Both levels gave ``SIGNOFF PASS``, the scan shift, the four-state check, the target checks and flat timing passed, and the whole target ended with status 0 after 2 h 42 min. Detailed routing took 2,770 s on 8 threads in the lane and 1,885 s in the cluster. Both final netlists, the repair's cell list, the lane's views and the cluster's views and flat timing summary equal those of the signed-off layouts.

The clone had no locked limits beside it, so its sign-off runs listed ``lock`` as not applicable.
