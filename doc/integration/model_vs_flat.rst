Timing models against flat timing
=================================

Times are in ps, and each difference is the model's figure less the flat one. Every table of the model is read at the slew and load that the flat design has at the pin.

.. list-table:: slow corner
   :header-rows: 1

   * - Group
     - Direction
     - Figure
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
   * - tone
     - input
     - setup
     - -9.2
     - -9.2
     - +0.0
   * - tone
     - input
     - hold
     - 227.4
     - 227.4
     - +0.0
   * - tone
     - output
     - max clock to output
     - 443.7
     - 465.6
     - -22.0
   * - tone
     - output
     - min clock to output
     - 423.8
     - 402.6
     - +21.1
   * - weight write
     - input
     - setup
     - -61.9
     - -61.9
     - +0.0
   * - weight write
     - input
     - hold
     - 246.9
     - 246.9
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 533.5
     - 560.5
     - -27.0
   * - weight write
     - output
     - min clock to output
     - 445.0
     - 422.9
     - +22.1
   * - LLR
     - input
     - setup
     - -35.1
     - -35.1
     - +0.0
   * - LLR
     - input
     - hold
     - 239.8
     - 239.8
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 541.7
     - 568.7
     - -27.0
   * - LLR
     - output
     - min clock to output
     - 416.5
     - 395.9
     - +20.6
   * - APB
     - input
     - setup
     - 1108.5
     - 1108.5
     - +0.0
   * - APB
     - input
     - hold
     - 158.3
     - 158.3
     - +0.0
   * - APB
     - output
     - max clock to output
     - 545.0
     - 572.7
     - -27.7
   * - APB
     - output
     - min clock to output
     - 312.0
     - 296.4
     - +15.6
   * - clk
     - clock
     - min clock tree path
     - 282.8
     - 268.7
     - +14.1
   * - clk
     - clock
     - max clock tree path
     - 338.2
     - 355.2
     - -16.9
   * - pclk
     - clock
     - min clock tree path
     - 172.2
     - 163.6
     - +8.6
   * - pclk
     - clock
     - max clock tree path
     - 187.6
     - 197.0
     - -9.4

.. list-table:: fast corner
   :header-rows: 1

   * - Group
     - Direction
     - Figure
     - Model (ps)
     - Flat (ps)
     - Difference (ps)
   * - tone
     - input
     - setup
     - -40.6
     - -40.7
     - +0.0
   * - tone
     - input
     - hold
     - 151.6
     - 151.6
     - +0.0
   * - tone
     - output
     - max clock to output
     - 253.1
     - 265.6
     - -12.5
   * - tone
     - output
     - min clock to output
     - 243.8
     - 231.7
     - +12.1
   * - weight write
     - input
     - setup
     - -48.5
     - -48.5
     - +0.0
   * - weight write
     - input
     - hold
     - 156.8
     - 156.8
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 298.1
     - 313.1
     - -15.0
   * - weight write
     - output
     - min clock to output
     - 253.8
     - 241.2
     - +12.7
   * - LLR
     - input
     - setup
     - -31.9
     - -31.8
     - +0.0
   * - LLR
     - input
     - hold
     - 153.0
     - 153.0
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 308.2
     - 323.5
     - -15.3
   * - LLR
     - output
     - min clock to output
     - 239.9
     - 228.1
     - +11.8
   * - APB
     - input
     - setup
     - 511.2
     - 511.2
     - +0.0
   * - APB
     - input
     - hold
     - 98.2
     - 98.2
     - +0.0
   * - APB
     - output
     - max clock to output
     - 313.3
     - 328.9
     - -15.6
   * - APB
     - output
     - min clock to output
     - 178.8
     - 169.9
     - +8.9
   * - clk
     - clock
     - min clock tree path
     - 164.2
     - 156.0
     - +8.2
   * - clk
     - clock
     - max clock tree path
     - 203.7
     - 213.9
     - -10.2
   * - pclk
     - clock
     - min clock tree path
     - 108.1
     - 102.7
     - +5.4
   * - pclk
     - clock
     - max clock tree path
     - 114.5
     - 120.2
     - -5.7
