Record store banking
====================

Each slice keeps its records in a store of 256 entries of 128 bits, the (128,120) SEC-DED codeword of each record. The store takes one access a cycle, a write or a read, and a read is registered in the read data register at the next edge. The plan placed one ``fakeram_256x128`` in each slice. The kit's new release withdraws that shape, and the build removes it from its run-time copy of the kit (Integration notes, Kit modification), so each slice now holds its store on two ``fakeram_256x64`` macros, 16 in the block.

Listed shapes
-------------

The shapes below give 256 words of 128 bits with a single-cycle read. Every one has the same typical-only Liberty model: 218 ps from clock to read data, 50 ps setup and hold on address, enables and write data, and a minimum period of 157 ps. The project times that view at every corner with a 10% derate on the cell delay, so at the slow corner every shape has an access time of 239.8 ps and a setup time of 50 ps, both estimates. Timing therefore does not separate the shapes, and area, pins and the logic around the macros do.

.. list-table::
   :header-rows: 1

   * - Shape
     - Size (um)
     - Signal pins
     - A slice
     - Area a slice (um2)
     - Pins a slice
     - Bank select
   * - ``fakeram_256x128``, withdrawn
     - 16.72 x 84.00
     - 267
     - 1
     - 1,404.5
     - 267
     - none
   * - ``fakeram_256x64``, chosen
     - 16.72 x 42.00
     - 139
     - 2
     - 1,404.5
     - 278
     - none
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 75
     - 4
     - 1,404.5
     - 300
     - none
   * - ``fakeram7_256x34``
     - 8.93 x 42.00
     - 79
     - 4
     - 1,500.2
     - 316
     - none, 8 bits unused
   * - ``fakeram7_256x256``
     - 33.25 x 84.00
     - 523
     - 1
     - 2,793.0
     - 523
     - none, 128 bits unused
   * - ``fakeram_512x8``
     - 4.18 x 42.00
     - 28
     - 16
     - 2,809.0
     - 448
     - none, half of each depth unused
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 138
     - 4
     - 1,444.6
     - 552
     - 2 to 1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 210
     - 4
     - 1,123.6
     - 840
     - 2 to 1, separate read and write ports
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 208
     - 8
     - 1,872.6
     - 1,664
     - 4 to 1
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 521
     - 4
     - 6,224.4
     - 2,084
     - 4 to 1, 128 bits unused

Size, signal pins and area are read from each shape's LEF. The 32-word and 64-word shapes of 20 to 46 bits would need 20 to 28 macros a slice, and ``fakeram7_2048x39`` is 166.6 um tall, twice the slice's height.

Arrangement
-----------

The two banks stand side by side on one address. ``u_store.u_bank_low`` holds codeword bits 63 to 0 and ``u_store.u_bank_high`` bits 127 to 64. Both take the same address, chip enable and write enable on every access, and their read data together form the codeword. No address bit chooses between them, so there is no decoder on the enables and no select on the read data, and the store keeps the withdrawn shape's depth, latency and footprint. The shapes split by depth would put an address decode on the enables, which lie on the store's tightest path (below), and a 2:1 or 4:1 select in front of the read data register. Four ``fakeram7_256x32`` give the same area with 22 more pins and two more macros with their keep-outs, and the wider shapes leave bits or words unused at up to twice the area.

Read path timing
----------------

A grant at edge 7 drives the address and enables into both banks, and the read data is loaded into the read data register at edge 8 (Multicast arbiter plan, Pipeline). The figures below come from the signed-off slice of run ``slice-route-4`` in mode ``func``, with its extracted parasitics and 5% OCV, and ``make banking-figures`` gave every one of them again on the slice of the release run, ``release-2``. Every slack and access figure rests on the typical-only SRAM model and is an estimate. The wire is the routed length of the nets from each read data pin through the write bypass select to the read data register, over the 64 bits of each bank.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``u_bank_low``
     - ``u_bank_high``
   * - Address and enables, setup at SS (estimate)
     - +45.0 ps
     - +46.2 ps
   * - Address and enables, hold at FF (estimate)
     - +67.1 ps
     - +72.3 ps
   * - Write data, setup at SS and hold at FF (estimate)
     - +720.2 ps, +17.8 ps
     - +776.6 ps, +19.6 ps
   * - Access as timed, SS and FF (estimate)
     - 239.8 ps, 196.2 ps
     - 239.8 ps, 196.2 ps
   * - Read data to the read data register, setup at SS (estimate)
     - +774.8 ps
     - +780.2 ps
   * - Read data to the read data register, hold at FF (estimate)
     - +183.0 ps
     - +178.1 ps
   * - Routed wire to the read data register, a bit
     - 26.4 to 80.6 um, mean 50.8 um
     - 32.5 to 72.2 um, mean 46.6 um

The address side sets the stage. Its worst path runs from the pick register of port 2 through the grant to ``addr_in[1]`` of the low bank, the same endpoint and slack as in the slice's sign-off. The read data side has over 770 ps to spare, so the wire from the banks at the ends of the slice to the read data register between them costs no cycle. The banks have clock buffers of their own and see the clock 27 to 29 ps ahead of the slice's registers at SS (240.4 ps and 237.9 ps against a mean of 267.3 ps) and 14 to 16 ps ahead at FF. The early clock helps their 50 ps hold and costs the address path as much. The slice's worst paths lie elsewhere (setup +6.3 ps, hold +14.2 ps in sign-off).

Placement and power
-------------------

The banks stand at the two ends of the core, centered in its height and 118.4 um apart, with their pin edges facing the middle of the slice.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Orientation
     - Lower left, upper right (um)
   * - ``u_store.u_bank_low``
     - 63 to 0
     - MY, west end
     - (1.080, 18.288), (17.800, 60.288)
   * - ``u_store.u_bank_high``
     - 127 to 64
     - R0, east end
     - (136.208, 18.288), (152.928, 60.288)

Cells keep 5 um from each bank's pin edge and 2 um from its top and bottom edges, and its outer edge lies on the core boundary. The banks' M4 supply pins join the slice's M5 straps. The top mirrors the south row (MX), so in slices 4 to 7 the low bank stands in R180 and the high bank in MX.

Sign-off's power check of ``slice-route-4`` gives each bank 2.30 mW from its Liberty at sign-off's workload (2.16 mW internal, 0.13 mW leakage), an estimate from the typical-only model. That model gives every shape the same leakage (128.9 uW) and the same energy a clock edge, so it cannot tell the shapes apart, and by it the two banks draw twice what one withdrawn macro would. The IR drop analysis takes the specification's 5 mW a macro. Sign-off adds it to the Liberty power (14.6 mW for the two banks of a slice), the project's own IR check uses 5.0 mW a bank, and at that figure the 16 banks of the block draw 80 mW.

Sources
-------

``make banking-figures`` gives the read path figures, the access, the clock arrivals and the placement, from one OpenROAD session at SS and one at FF on the routed slice and its parasitics (``build/checks/banking``). The slack and the bank power come from the slice's sign-off. The shapes' figures are read from their LEF and Liberty, the withdrawn shape's from the installed kit. No slice was built on another shape, so the comparison rests on the kit's views alone.
