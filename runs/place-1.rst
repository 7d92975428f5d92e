place-1: first placement of the full design
===========================================

The first placement ran on the units as committed before the walker and the
assembler were joined in the top level, with a copy of the top level that
joined them. Synthesis gave 65,344 cells. The run stopped after detailed
placement, without a timing repair step.

Failing paths
-------------

The placed timing at SS showed the lane's displacement multiplier as the
longest path::

    Startpoint: u_lane.kind_7[1]$_DFF_P_
    Endpoint: u_lane.component[3].u_displace.full_product.s1_product[16]$_DFF_P_
      14    9.43   56.69   61.23  211.40 v fanout7016/Y (BUFx2_ASAP7_75t_R)
      16   10.38   83.07   72.32  453.72 ^ fanout7332/Y (BUFx2_ASAP7_75t_R)
                                  -110.71   slack (VIOLATED)

Cause and fix
-------------

The stock flow repairs only electrical limits during placement, so the
placed figure had no timing repair behind it. The placement target now runs
the flow's placed timing repair and continues from its result.

The repair then removed 2,721 buffers (RSZ-0059), and five lane registers
came back above the fanout limit, up to 28 loads on
``u_lane.component[0].u_dir_first.s2_lead_zeros[2]``. The repair also used
``HB1xp67`` delay cells, because that step of the stock flow does not apply
the project's list of barred cells. Every repair step now reads the barred
cells and a fanout limit of 16 first, and the placed repair is followed by an
electrical repair and a legalization.

========================  ================  ================
figure                    before            after
========================  ================  ================
setup WNS                 -110.7 ps         +26.3 ps
setup TNS                 -19,257.5 ps      0
hold WNS                  +6.2 ps           +6.4 ps
largest lane fanout       16                16
HB1xp67 cells             25                0
========================  ================  ================

Hold is judged here with ideal clocks only.
