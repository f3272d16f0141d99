Collar delay at the slow corner
===============================

The design review's finding R9 limits what each memory collar adds to a
functional macro input to 35 ps at SS. The own check ``collar-delay`` measures,
for every macro input, the delay from the collar's functional leg input to the
macro pin, on the placed slice with estimated wires.

First run
---------

The collar was a NAND2xp5 LVT leg and a NAND2xp5 SLVT pin gate, and only the
pin gate was fixed beside the macro pin. Every one of the 410 timed pins
failed, worst 158.8 ps at ``u_collar_2.u_ram.u_macro/wen_in``::

   u_collar_2.u_enable_mux.g_bit[0].u_leg/Y (NAND2xp5_ASAP7_75t_L)   8.5 fF  76.1 ps
   u_collar_2.u_enable_mux.g_bit[0].u_pin/Y (NAND2xp5_ASAP7_75t_SL)  5.4 fF  75.4 ps

The placer had put the leg near its driver, so the leg drove a long wire to
the pin gate, and the weak pin gate then drove the 5.4 fF macro pin with a
slow input edge.

Fixes and figures
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Worst (ps)
     - Median (ps)
   * - first run, xp5 legs and pin gates
     - 7e4cf9b
     - 158.8
     - 67.6
   * - leg NAND2x1p5 SLVT beside a NAND2x2 SLVT pin gate
     - 441ad1a
     - 55.4
     - 52.5
   * - a BUFx2 SLVT feed beside each leg whose driver is over 8 um away
     - (not landed)
     - 44.6
     - 37.5
   * - a feed beside every leg
     - ff4fe0b
     - 39.9
     - 37.6
   * - as above with a NAND2x2 leg
     - (not landed)
     - 41.2
     - 36.6

With sharp edges at both gates the pin gate's rising output into the macro
pin still takes 28 to 32 ps at 0.63 V, and the leg 8 to 10 ps, so the pair
stays 2 to 5 ps over the limit. The update loop lost 2 ps at placement to
the feeds. The target stays open in signoff/pending.

Routed slice
------------

On the routed slice of commit ffec7ad, with its extracted parasitics, the
check read 45.2 ps worst and 37.3 ps median, with 408 of 410 pins over
35 ps. The worst pin, ``u_collar_3.u_ram.u_macro/wdata_in[52]``, has no feed
buffer left: the timing repair after the clock tree rebuilt the logic ahead
of the leg and took the feed with it, so an OAI21xp33 drives the leg with a
98 ps edge::

   remap4885/Y (OAI21xp33_ASAP7_75t_R)                          97.8 ps slew  67.1 ps
   u_collar_3.u_write_data_mux.g_bit[52].u_leg/Y (NAND2x1p5 SLVT)              30.2 ps
   u_collar_3.u_write_data_mux.g_bit[52].u_pin/Y (NAND2x2 SLVT)               14.3 ps

A trial that kept the feeds as built (a dont_touch on each feed buffer, not
landed) read 41.5 ps worst and 37.2 ps median on its routed slice, with 408
of 410 pins still over 35 ps and setup at SS down from +28.1 to +15.4 ps. The Liberty tables give the bound
of the structure: with 20 ps edges, the NAND2x2 SLVT pin gate rises in
24 ps into 6 fF and the NAND2x1p5 leg in 16 ps into 2 fF, 40 ps together. An
AOI22x1 SLVT with an INVx4 SLVT at the pin reads about 33 ps from the same
tables, within 2 ps of the limit once the 5% derate and the wire are added;
it has not been tried.

Structures tried on the routed slice
------------------------------------

Three kinds of change were then tried, each on a slice rebuilt from synthesis
to routing and measured by the check on its routed, extracted layout:

- an AOI22x1 SLVT that merges both legs, with an INVx4 SLVT at the pin;
- a single AO22x2 SLVT at the pin;
- the feeds held as built (dont_touch, fixed beside the leg), and the feed
  driven by a sharp edge.

With the AOI22 alone, timing repair had turned 318 of the 462 feeds into
HB1xp67 delay cells, so the legs saw edges of up to 59 ps and the worst pin
read 42.9 ps. Held as built, the feeds keep their own cell and the hold delay
goes ahead of them. The last misses were bits whose feed sat over 15 um from
its driver: the long wire gave the feed a 145 ps input edge, and the feed's
own output edge followed it. A repeater halfway to each such feed (334 of
them) took the last pins under the limit. The Liberty tables put the inverter
at its best size: an INVx5 loads the AOI22 by 0.6 fF more, which costs its
rising output 2.2 ps and saves the inverter 1.4 ps.

.. list-table::
   :header-rows: 1

   * - Structure
     - Feeds
     - Worst (ps)
     - Median (ps)
     - Pins over 35 ps
     - Slice setup at SS, routed (ps)
   * - NAND2 pair (before)
     - BUFx2 SLVT, repaired freely
     - 45.2
     - 37.3
     - 408 of 410
     - +28.1
   * - AOI22x1 and INVx4
     - BUFx2 SLVT, repaired freely
     - 42.9
     - 37.1
     - 322
     - +24.2
   * - AOI22x1 and INVx4
     - BUFx2 SLVT, held
     - 36.2
     - 34.1
     - 23
     - +17.4
   * - AO22x2
     - BUFx2 SLVT, held
     - 35.4
     - 34.5
     - 29
     - +6.9
   * - AOI22x1 and INVx4
     - BUFx3 SLVT, held
     - 35.5
     - 33.8
     - 6
     - +13.7
   * - AOI22x1 and INVx4 (landed)
     - BUFx3 SLVT, held, repeater ahead of feeds over 15 um from their driver
     - 34.7
     - 32.8
     - 0
     - +29.5

The landed structure's worst pin is ``u_collar_4.u_ram.u_macro/wmask_in[7]``
at 34.7 ps. Every row ran from the frozen RTL with only the collar and its flow
settings changed; the last row is the trial of the scripts as landed, and the
figures of the sign-off run on the landed commit follow in the README.

Select and test inputs
----------------------

With the macro pin vias made thin (a3aaa21), the slice's routing moved and
``u_collar_2.u_ram.u_macro/wdata_in[22]`` read 35.1 ps (via-trial-1). The
leg's functional input had an 11 ps edge and the leg's own arc gives its
output a 23 ps edge, yet the output read 81 ps. The timer gives a pin the
slowest edge of all arcs into it, and the leg's test data input came from a
hold buffer (BUFx2, ``hold5126``) that drove the test inputs of 28 legs with
a 230 ps edge. The inverter after the leg then took 21.4 ps, against 17.6 ps
at ``u_collar_0``, whose test input had a 99 ps edge. The select inputs (A2
and B2) of every leg had edges of 90 to 155 ps from drivers reaching 26 to 32
legs, and the test address inputs 128 to 137 ps from small inverters far off.

The fix keeps every net into a leg's select and test inputs as built from the
clock tree on, so that hold buffers go ahead of it, and at placement drives
those nets through buffers (BUFx4) beside the legs, eight legs to a buffer.
Each row below is the slice built from the same placement inputs at 8
threads, with the collar check on the extracted wires of the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst (ps)
     - Median (ps)
     - Pins over 35 ps
     - Routed setup / hold, own report (ps)
   * - via-trial-1
     - thin macro pin vias alone
     - 35.1
     - 32.9
     - 1 of 410
     - +12.8 / +13.9
   * - collar-trial-1
     - nets into the legs' select and test inputs kept from the tree on
     - 34.8
     - 32.9
     - 0
     - +16.5 / +13.4
   * - collar-trial-2
     - and select buffers on nets that reach more than eight legs (168 buffers)
     - 34.3
     - 32.2
     - 0
     - +29.2 / +13.7
   * - collar-trial-3 (landed, c2b9d87)
     - and on every such net not driven by a tie cell (218 buffers)
     - 33.9
     - 32.1
     - 0
     - +7.4 / +12.4

After the fix the select and test inputs carry edges of 20 to 55 ps. The worst
pin is ``u_collar_4.u_ram.u_macro/wmask_in[61]`` at 33.85 ps, whose leg's test
data input is tied high. The routed setup figure moves from run to run with
the hold delay at the slice's input ports (collar-trial-3's worst path runs
from ``ack0_tag[1]`` through five delay cells), not with the collars. The
sign-off of collar-trial-3's layout (slice-record-3) passed 28 checks with
setup at +6.1 ps and hold at +12.4 ps.
