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
     - 23.9
     - 23.9
     - +0.0
   * - tone
     - input
     - hold
     - 239.8
     - 239.8
     - +0.0
   * - tone
     - output
     - max clock to output
     - 429.6
     - 450.9
     - -21.3
   * - tone
     - output
     - min clock to output
     - 411.9
     - 391.4
     - +20.5
   * - weight write
     - input
     - setup
     - -88.4
     - -88.4
     - +0.0
   * - weight write
     - input
     - hold
     - 235.2
     - 235.2
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 459.9
     - 482.6
     - -22.7
   * - weight write
     - output
     - min clock to output
     - 430.8
     - 409.3
     - +21.4
   * - LLR
     - input
     - setup
     - -41.5
     - -41.5
     - +0.0
   * - LLR
     - input
     - hold
     - 232.8
     - 232.7
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 539.3
     - 566.4
     - -27.1
   * - LLR
     - output
     - min clock to output
     - 415.3
     - 394.9
     - +20.5
   * - APB
     - input
     - setup
     - 782.5
     - 782.5
     - +0.0
   * - APB
     - input
     - hold
     - 66.8
     - 66.8
     - +0.0
   * - APB
     - output
     - max clock to output
     - 283.1
     - 297.2
     - -14.1
   * - APB
     - output
     - min clock to output
     - 236.2
     - 224.6
     - +11.6
   * - clk
     - clock
     - min clock tree path
     - 263.4
     - 250.2
     - +13.2
   * - clk
     - clock
     - max clock tree path
     - 330.0
     - 346.5
     - -16.5
   * - pclk
     - clock
     - min clock tree path
     - 98.6
     - 93.7
     - +4.9
   * - pclk
     - clock
     - max clock tree path
     - 106.1
     - 111.4
     - -5.3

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
     - -24.5
     - -24.5
     - +0.0
   * - tone
     - input
     - hold
     - 156.8
     - 156.8
     - +0.0
   * - tone
     - output
     - max clock to output
     - 243.4
     - 255.4
     - -12.0
   * - tone
     - output
     - min clock to output
     - 235.2
     - 223.5
     - +11.7
   * - weight write
     - input
     - setup
     - -65.1
     - -65.1
     - +0.0
   * - weight write
     - input
     - hold
     - 153.0
     - 153.0
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 255.4
     - 268.0
     - -12.6
   * - weight write
     - output
     - min clock to output
     - 242.5
     - 230.4
     - +12.1
   * - LLR
     - input
     - setup
     - -40.0
     - -40.0
     - +0.0
   * - LLR
     - input
     - hold
     - 147.6
     - 147.6
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 303.6
     - 318.9
     - -15.2
   * - LLR
     - output
     - min clock to output
     - 234.3
     - 222.7
     - +11.5
   * - APB
     - input
     - setup
     - 353.0
     - 353.0
     - +0.0
   * - APB
     - input
     - hold
     - 44.9
     - 44.9
     - +0.0
   * - APB
     - output
     - max clock to output
     - 145.6
     - 153.0
     - -7.4
   * - APB
     - output
     - min clock to output
     - 127.5
     - 121.2
     - +6.3
   * - clk
     - clock
     - min clock tree path
     - 155.9
     - 148.1
     - +7.8
   * - clk
     - clock
     - max clock tree path
     - 205.0
     - 215.2
     - -10.2
   * - pclk
     - clock
     - min clock tree path
     - 57.3
     - 54.5
     - +2.9
   * - pclk
     - clock
     - max clock tree path
     - 62.4
     - 65.6
     - -3.1
