final-1: first run to GDS
=========================

The first run through clock tree, routing and the final report used the
height store as four abutting macros and M9 straps at 10.8 um per net. It
reached a merged GDS, but left three router markers and a large static drop.

Router markers
--------------

::

    [WARNING DRT-9910] 3 violations are left after 11 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:_013472_ inst:u_height_store.u_buf0_bank0.u_macro
        bbox = (71.1280, 43.2000) - (71.1520, 43.2480) on Layer M4

The three markers sit on the east edge of the height-store column, at the
three places where two macros abut. The lowest pin of each macro
(``rd_out[0]``, 0.048 um above its bottom edge) is reached by an M4 wire
that comes within 0.048 um of the M4 obstruction of the macro below. The
macros now stand 2.16 um apart, which keeps the pins on track and puts no
rows between them, since the 2 um halos cover the gap.

Static drop
-----------

The flow's own drop analysis, fed over the whole of the M9 straps, read
8.3% on VSS and 9.0% on VDD, against the limit of 3%. Most nodes were
within 1% (average 4.9 mV), and the worst lay in the lane's densest rows,
5 um or more from a strap, where the 18 nm rails carry the current between
stacks. The M9 pitch was halved to 5.4 um per net.

==============================  ==================  ==================
figure                          before              after (final-2)
==============================  ==================  ==================
router markers                  3                   0
static drop VSS                 8.3%                6.71%
static drop VDD                 9.0%                4.87%
==============================  ==================  ==================

Setup and hold after routing were not measured in this run, because the
final timing report was added to the flow after it.
