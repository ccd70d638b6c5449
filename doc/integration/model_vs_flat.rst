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
     - -30.6
     - -30.6
     - +0.0
   * - tone
     - input
     - hold
     - 244.6
     - 244.6
     - +0.0
   * - tone
     - output
     - max clock to output
     - 436.2
     - 457.8
     - -21.6
   * - tone
     - output
     - min clock to output
     - 414.6
     - 393.9
     - +20.7
   * - weight write
     - input
     - setup
     - -71.2
     - -71.2
     - +0.0
   * - weight write
     - input
     - hold
     - 212.0
     - 212.0
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 447.7
     - 469.8
     - -22.1
   * - weight write
     - output
     - min clock to output
     - 420.9
     - 399.9
     - +21.0
   * - LLR
     - input
     - setup
     - -53.1
     - -53.1
     - +0.0
   * - LLR
     - input
     - hold
     - 227.0
     - 227.0
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 493.8
     - 518.1
     - -24.3
   * - LLR
     - output
     - min clock to output
     - 410.1
     - 389.8
     - +20.3
   * - APB
     - input
     - setup
     - 782.4
     - 782.4
     - +0.0
   * - APB
     - input
     - hold
     - 96.7
     - 96.7
     - +0.0
   * - APB
     - output
     - max clock to output
     - 452.6
     - 475.2
     - -22.6
   * - APB
     - output
     - min clock to output
     - 276.5
     - 262.9
     - +13.6
   * - clk
     - clock
     - min clock tree path
     - 276.9
     - 263.0
     - +13.8
   * - clk
     - clock
     - max clock tree path
     - 334.8
     - 351.5
     - -16.7
   * - pclk
     - clock
     - min clock tree path
     - 119.8
     - 113.8
     - +6.0
   * - pclk
     - clock
     - max clock tree path
     - 130.3
     - 136.8
     - -6.5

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
     - -28.3
     - -28.3
     - +0.0
   * - tone
     - input
     - hold
     - 154.8
     - 154.8
     - +0.0
   * - tone
     - output
     - max clock to output
     - 250.5
     - 262.7
     - -12.2
   * - tone
     - output
     - min clock to output
     - 240.3
     - 228.4
     - +11.9
   * - weight write
     - input
     - setup
     - -59.5
     - -59.5
     - +0.0
   * - weight write
     - input
     - hold
     - 150.8
     - 150.8
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 258.9
     - 271.5
     - -12.6
   * - weight write
     - output
     - min clock to output
     - 245.5
     - 233.2
     - +12.3
   * - LLR
     - input
     - setup
     - -39.7
     - -39.7
     - +0.0
   * - LLR
     - input
     - hold
     - 151.1
     - 151.0
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 282.3
     - 296.0
     - -13.7
   * - LLR
     - output
     - min clock to output
     - 233.0
     - 221.5
     - +11.5
   * - APB
     - input
     - setup
     - 367.0
     - 367.0
     - +0.0
   * - APB
     - input
     - hold
     - 61.0
     - 61.0
     - +0.0
   * - APB
     - output
     - max clock to output
     - 242.4
     - 254.4
     - -12.1
   * - APB
     - output
     - min clock to output
     - 159.1
     - 151.3
     - +7.9
   * - clk
     - clock
     - min clock tree path
     - 163.8
     - 155.6
     - +8.2
   * - clk
     - clock
     - max clock tree path
     - 210.5
     - 221.0
     - -10.5
   * - pclk
     - clock
     - min clock tree path
     - 71.3
     - 67.8
     - +3.6
   * - pclk
     - clock
     - max clock tree path
     - 77.6
     - 81.5
     - -3.9
