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
     - 38.1
     - 38.1
     - +0.0
   * - tone
     - input
     - hold
     - 231.5
     - 231.5
     - +0.0
   * - tone
     - output
     - max clock to output
     - 434.1
     - 455.6
     - -21.5
   * - tone
     - output
     - min clock to output
     - 412.1
     - 391.5
     - +20.6
   * - weight write
     - input
     - setup
     - -79.4
     - -79.4
     - +0.0
   * - weight write
     - input
     - hold
     - 234.1
     - 234.1
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 479.5
     - 503.2
     - -23.7
   * - weight write
     - output
     - min clock to output
     - 436.3
     - 414.6
     - +21.8
   * - LLR
     - input
     - setup
     - -34.5
     - -34.5
     - +0.0
   * - LLR
     - input
     - hold
     - 237.3
     - 237.3
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 488.3
     - 512.7
     - -24.4
   * - LLR
     - output
     - min clock to output
     - 422.2
     - 401.3
     - +20.9
   * - APB
     - input
     - setup
     - 860.0
     - 859.8
     - +0.2
   * - APB
     - input
     - hold
     - 73.8
     - 73.8
     - +0.0
   * - APB
     - output
     - max clock to output
     - 365.7
     - 383.8
     - -18.1
   * - APB
     - output
     - min clock to output
     - 254.7
     - 242.5
     - +12.3
   * - clk
     - clock
     - min clock tree path
     - 263.3
     - 250.1
     - +13.2
   * - clk
     - clock
     - max clock tree path
     - 337.4
     - 354.3
     - -16.9
   * - pclk
     - clock
     - min clock tree path
     - 109.5
     - 104.1
     - +5.5
   * - pclk
     - clock
     - max clock tree path
     - 117.4
     - 123.3
     - -5.9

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
     - -10.3
     - -10.3
     - +0.0
   * - tone
     - input
     - hold
     - 152.3
     - 152.3
     - +0.0
   * - tone
     - output
     - max clock to output
     - 244.4
     - 256.4
     - -12.0
   * - tone
     - output
     - min clock to output
     - 234.2
     - 222.6
     - +11.6
   * - weight write
     - input
     - setup
     - -55.6
     - -55.6
     - +0.0
   * - weight write
     - input
     - hold
     - 149.0
     - 149.0
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 265.9
     - 278.8
     - -12.8
   * - weight write
     - output
     - min clock to output
     - 247.0
     - 234.6
     - +12.3
   * - LLR
     - input
     - setup
     - -29.3
     - -29.3
     - +0.0
   * - LLR
     - input
     - hold
     - 154.4
     - 154.4
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 276.1
     - 289.6
     - -13.5
   * - LLR
     - output
     - min clock to output
     - 239.4
     - 227.6
     - +11.8
   * - APB
     - input
     - setup
     - 393.0
     - 392.9
     - +0.1
   * - APB
     - input
     - hold
     - 49.1
     - 49.1
     - +0.0
   * - APB
     - output
     - max clock to output
     - 190.6
     - 199.9
     - -9.3
   * - APB
     - output
     - min clock to output
     - 143.0
     - 136.0
     - +7.0
   * - clk
     - clock
     - min clock tree path
     - 157.2
     - 149.4
     - +7.9
   * - clk
     - clock
     - max clock tree path
     - 200.8
     - 210.8
     - -10.0
   * - pclk
     - clock
     - min clock tree path
     - 64.1
     - 60.9
     - +3.2
   * - pclk
     - clock
     - max clock tree path
     - 71.3
     - 74.8
     - -3.6
