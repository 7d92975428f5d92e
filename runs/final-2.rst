final-2: width of the supply stacks
===================================

With the M9 straps at 5.4 um per net the drop fell only from 8.3% to 6.71%
on VSS. The voltage along the worst rows showed the straps themselves
sitting 30 mV from their supply, so the via stacks, not the rails, carried
most of the drop: a stack of two cut columns has one cut between M5 and M6
and two on each other layer, about 46 ohm from M2 to M9 by the platform's
via resistances. The number of cut columns in each stack was raised.

=============  ========  ========  ========  =======  ======  ========
stack columns  VDD drop  VSS drop  overflow  markers  WNS     hold WNS
=============  ========  ========  ========  =======  ======  ========
2              4.87%     6.71%     319       0        +13.8   +7.6
4              3.00%     3.75%     325       0        +19.3   +3.1
8              2.83%     2.71%     379       0        +17.9   +5.6
=============  ========  ========  ========  =======  ======  ========

Drops are the flow's own static analysis at SS, fed over the whole of the M9
straps with its default activity. Overflow is in tracks after global
routing; detailed routing cleared it in every run. Slacks are in ps at SS
(setup) and over SS and FF (hold), with extracted parasitics. The grid keeps
stacks of at most eight columns.

The sign-off drop check uses the workload's activity and the feed points of
the sign-off configuration, which the flow's analysis does not, so its
figure was not measured here.
