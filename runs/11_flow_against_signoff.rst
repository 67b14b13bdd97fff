Flow timing against sign-off
============================

The layout flow's last timing is taken on each level's final database with
the flow's own SPEF, one mode and corner a session as sign-off times them
(``make flow-timing-tile flow-timing-top``), and compared with the level's
sign-off run of run 10. A figure may differ by 5 ps.

On the first pass the top's ECO step read shift hold at +10 ps where
sign-off read -46 ps. The step read the shift constraints on top of the
func ones, and func's case analysis on ``scan_in`` stayed, so no shift path
from the ports was timed at all. The step now takes the other mode's case
analysis and exceptions back first, and on the first pass's layout it then
read -43.2 ps at SS and -27.7 ps at FF against sign-off's -46.4 and -30.5 ps.

.. code-block:: text

   obt_tile: flow against sign-off
   mode   corner check    flow ps  sign-off ps  diff ps  verdict
   func   SS     setup        6.6         12.6     -6.0  MISS
   func   SS     hold        35.6         37.4     -1.8  ok
   func   TT     setup       90.6         90.7     -0.1  ok
   func   TT     hold        21.5         25.0     -3.5  ok
   func   FF     setup      131.6        131.2      0.4  ok
   func   FF     hold        14.4         16.7     -2.2  ok
   shift  SS     setup     2683.7       2686.8     -3.0  ok
   shift  SS     hold        35.6         37.4     -1.8  ok
   shift  TT     setup     2761.6       2761.7     -0.1  ok
   shift  TT     hold        21.5         25.0     -3.5  ok
   shift  FF     setup     2802.6       2802.2      0.4  ok
   shift  FF     hold        14.4         16.7     -2.2  ok
   FAIL 1 figures differ by more than 5.0 ps

.. code-block:: text

   obt_top: flow against sign-off
   mode   corner check    flow ps  sign-off ps  diff ps  verdict
   func   SS     setup       15.4         21.2     -5.8  MISS
   func   SS     hold        20.7         20.9     -0.2  ok
   func   TT     setup      124.4        123.2      1.2  ok
   func   TT     hold        14.2         14.2      0.0  ok
   func   FF     setup      183.1        181.1      2.0  ok
   func   FF     hold        10.1          8.0      2.1  ok
   shift  SS     setup     2028.4       2084.7    -56.3  MISS
   shift  SS     hold        20.7         20.9     -0.2  ok
   shift  TT     setup     2311.3       2348.7    -37.4  MISS
   shift  TT     hold        14.2         14.2      0.0  ok
   shift  FF     setup     2457.7       2480.3    -22.6  MISS
   shift  FF     hold        10.1          8.0      2.1  ok
   FAIL 4 figures differ by more than 5.0 ps

Five figures are over 5 ps, all on the side where the flow is pessimistic.

* Func setup at SS, tile 6.0 ps and top 5.8 ps. On the tile's worst path
  the flow's extraction gives the nets 44.1 fF where sign-off's gives
  41.9 fF with the same rules file, 5% more, and the path is 30 cells long.
* Shift setup at SS, TT and FF on the top, 56.3, 37.4 and 22.6 ps, on the
  ``scan_out`` outputs. Their budget counts from a reference register at the
  mean clock arrival, and the register that the flow's session picks is
  clocked earlier than sign-off's (``u_dispatch.g_bus[1].node0_data_q[282]``
  at 531.5 ps at SS). The func figures, whose worst paths are internal,
  agree within 2.1 ps. The cause of the different pick is not found.

All twelve hold figures of both levels agree within 3.5 ps. The misses stand
in ``signoff/pending`` as the project's own ``flow-timing`` row.
