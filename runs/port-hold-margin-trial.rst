Port hold margin trial
======================

Run: ``make grt clock-report THREADS=3`` from a clone of commit 3968117
with the flow's hold margin at the request, fill and result ports lowered
from 15 ps to 5 ps and the scan ports kept at 15 ps, and a separate timing
session on the result (fast libraries, global-route parasitics).

On the routed run of 98e90f9, sign-off at the fast corner read the worst
hold slack of the fill and request inputs at about +20 ps and that of the
scan inputs at 0 to +10 ps, with 15 ps of margin in the flow at every port.
About 2,200 hold buffers stood on the fill and request inputs. The trial asked
whether the data ports could do with less.

.. list-table::
   :header-rows: 1

   * - Figure (global route, flow's estimate)
     - 15 ps at every port (third routed run)
     - 5 ps at data ports
   * - Hold buffers inserted at the clock tree
     - 3,287
     - 2,597
   * - Hold buffers on ``fill_data``, ``req_elem``
     - \-
     - 1,609, 509
   * - Setup WNS, TNS after repair (wires scaled by 1.2)
     - -41.5 ps, -183 ps
     - -15.5 ps, -15 ps
   * - Hold WNS after repair
     - -5.0 ps
     - -11.7 ps

The margin is not the cause of the fill inputs' hold buffers. Their minimum
input delay is referred to the clock pin of one fill input register, and the
fill input registers arrive over 57 ps at the slow corner (388 to 445 ps, 29 ps
around their mean), so every register that comes later than the reference
needs that difference in delay, whatever the margin. With 5 ps a separate
session at the fast corner, on the global route's parasitics without the
scale, reads hold misses of up to 13.3 ps on fill inputs (``held_data[445]``,
``held_data[408]``), the port margin included. The change is not taken. The spread
of the fill input registers' clock is the next thing to close; the margin
can be lowered once that is narrow and a routed run shows the slack it
leaves.
