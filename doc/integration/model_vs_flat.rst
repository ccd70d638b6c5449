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
     - -48.0
     - -48.0
     - +0.0
   * - tone
     - input
     - hold
     - 254.9
     - 254.9
     - +0.0
   * - tone
     - output
     - max clock to output
     - 448.9
     - 471.2
     - -22.2
   * - tone
     - output
     - min clock to output
     - 432.4
     - 410.9
     - +21.5
   * - weight write
     - input
     - setup
     - -94.7
     - -94.7
     - +0.0
   * - weight write
     - input
     - hold
     - 249.6
     - 249.6
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 481.9
     - 505.7
     - -23.8
   * - weight write
     - output
     - min clock to output
     - 443.3
     - 421.3
     - +22.0
   * - LLR
     - input
     - setup
     - -49.8
     - -49.8
     - +0.0
   * - LLR
     - input
     - hold
     - 246.0
     - 246.0
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 555.0
     - 582.8
     - -27.8
   * - LLR
     - output
     - min clock to output
     - 432.4
     - 411.1
     - +21.3
   * - APB
     - input
     - setup
     - 786.0
     - 785.8
     - +0.2
   * - APB
     - input
     - hold
     - 67.2
     - 67.2
     - +0.0
   * - APB
     - output
     - max clock to output
     - 270.4
     - 283.8
     - -13.4
   * - APB
     - output
     - min clock to output
     - 231.4
     - 220.0
     - +11.4
   * - clk
     - clock
     - min clock tree path
     - 287.1
     - 272.7
     - +14.4
   * - clk
     - clock
     - max clock tree path
     - 337.5
     - 354.4
     - -16.9
   * - pclk
     - clock
     - min clock tree path
     - 99.5
     - 94.5
     - +5.0
   * - pclk
     - clock
     - max clock tree path
     - 107.7
     - 113.0
     - -5.4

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
     - -51.2
     - -51.2
     - +0.0
   * - tone
     - input
     - hold
     - 157.7
     - 157.7
     - +0.0
   * - tone
     - output
     - max clock to output
     - 246.4
     - 258.6
     - -12.2
   * - tone
     - output
     - min clock to output
     - 238.9
     - 227.1
     - +11.9
   * - weight write
     - input
     - setup
     - -69.7
     - -69.7
     - +0.0
   * - weight write
     - input
     - hold
     - 158.7
     - 158.7
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 265.3
     - 278.3
     - -13.1
   * - weight write
     - output
     - min clock to output
     - 247.9
     - 235.5
     - +12.3
   * - LLR
     - input
     - setup
     - -37.2
     - -37.2
     - +0.0
   * - LLR
     - input
     - hold
     - 156.1
     - 156.1
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 316.1
     - 332.0
     - -15.8
   * - LLR
     - output
     - min clock to output
     - 245.8
     - 233.6
     - +12.2
   * - APB
     - input
     - setup
     - 351.7
     - 351.6
     - +0.1
   * - APB
     - input
     - hold
     - 45.0
     - 45.0
     - +0.0
   * - APB
     - output
     - max clock to output
     - 141.7
     - 148.9
     - -7.2
   * - APB
     - output
     - min clock to output
     - 125.8
     - 119.6
     - +6.2
   * - clk
     - clock
     - min clock tree path
     - 171.9
     - 163.3
     - +8.6
   * - clk
     - clock
     - max clock tree path
     - 209.4
     - 219.9
     - -10.5
   * - pclk
     - clock
     - min clock tree path
     - 59.2
     - 56.3
     - +3.0
   * - pclk
     - clock
     - max clock tree path
     - 63.5
     - 66.7
     - -3.2
