============================
r02 to r04: first placements
============================

The full design was placed on the planned floorplan (``make floorplan place``, build/flow)
with scan flops swapped in after the floorplan. The outline came out 2,776 x 2,007 um (ratio
1.38) for a starting utilization of 61.9%.

r02
  With no guard around the macro rows, the placer split filters across the inner macro rows
  and put their cells in the 100 um channels between the outer and inner rows. Wires detoured
  round the macros and the worst path missed by 2.7 ns.

r03
  An exclusion zone around the two tile buffers made it worse (-1.47 ns), because the ingress
  and scheduler logic between them was pushed away from the buffers' pins.

r04
  The channels between the outer and inner rows take only the cells on the outer macros'
  pins and the repair buffers. Halos are 40 um on the pin edge and 20 um on the sides. WNS
  -0.259 ns, TNS -0.265 ns, within the 5% of the period (0.39 ns) allowed at placement. Changing
  the placement density from 0.72 to 0.74 moved WNS by up to 0.8 ns, so one placement is no
  margin.

The worst path of r04 ran from lane 1's stage-12 valid register in the centre band to the read
enable of its DoG history macros in the outer south row, about 6 ns of it wire:

.. code-block:: text

   -0.259  g_lane[1].u_lane.valid_stage[12] -> u_dog.u_hist0.u_macro/A_MEN
   -0.006  g_lane[0].u_lane.g_vertical[*].u_vfilt.coefficients[45] -> product_pairs[3][19]
   +0.086  u_compact.read_row[4] -> entry_data[20]

The fix went into the RTL (commit 4a5ba01): the DoG history macros' enables and addresses now
come from registers of their own, one stage later, which the placer can put beside the macros.
The placement density target of 60% in the centre band could not be reached: the scan swap adds
about 0.33 mm2 (18%), and with the halos and the guarded channels the centre band sits at 0.69 to
0.74. The 95th percentile of the density map is 0.82 to 0.84.
