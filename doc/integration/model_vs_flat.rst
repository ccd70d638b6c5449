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
     - 3.2
     - 3.2
     - +0.0
   * - tone
     - input
     - hold
     - 205.2
     - 205.1
     - +0.0
   * - tone
     - output
     - max clock to output
     - 417.5
     - 438.2
     - -20.7
   * - tone
     - output
     - min clock to output
     - 399.2
     - 379.3
     - +19.9
   * - weight write
     - input
     - setup
     - -20.4
     - -20.4
     - +0.0
   * - weight write
     - input
     - hold
     - 176.0
     - 176.0
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 439.7
     - 461.5
     - -21.8
   * - weight write
     - output
     - min clock to output
     - 399.4
     - 379.5
     - +19.8
   * - LLR
     - input
     - setup
     - -21.9
     - -21.9
     - +0.0
   * - LLR
     - input
     - hold
     - 182.7
     - 182.6
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 479.9
     - 503.6
     - -23.7
   * - LLR
     - output
     - min clock to output
     - 396.5
     - 376.9
     - +19.6
   * - APB
     - input
     - setup
     - 719.8
     - 719.8
     - +0.0
   * - APB
     - input
     - hold
     - 69.5
     - 69.5
     - +0.0
   * - APB
     - output
     - max clock to output
     - 331.6
     - 348.1
     - -16.5
   * - APB
     - output
     - min clock to output
     - 236.2
     - 224.7
     - +11.5
   * - clk
     - clock
     - min clock tree path
     - 250.8
     - 238.2
     - +12.5
   * - clk
     - clock
     - max clock tree path
     - 323.6
     - 339.7
     - -16.2
   * - pclk
     - clock
     - min clock tree path
     - 92.0
     - 87.4
     - +4.6
   * - pclk
     - clock
     - max clock tree path
     - 108.1
     - 113.5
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
     - -29.2
     - -29.2
     - +0.0
   * - tone
     - input
     - hold
     - 139.8
     - 139.8
     - +0.0
   * - tone
     - output
     - max clock to output
     - 239.6
     - 251.2
     - -11.6
   * - tone
     - output
     - min clock to output
     - 230.2
     - 218.8
     - +11.4
   * - weight write
     - input
     - setup
     - -54.3
     - -54.3
     - +0.0
   * - weight write
     - input
     - hold
     - 129.7
     - 129.7
     - +0.0
   * - weight write
     - output
     - max clock to output
     - 251.6
     - 263.8
     - -12.2
   * - weight write
     - output
     - min clock to output
     - 231.8
     - 220.3
     - +11.5
   * - LLR
     - input
     - setup
     - -29.6
     - -29.6
     - +0.0
   * - LLR
     - input
     - hold
     - 131.6
     - 131.6
     - +0.0
   * - LLR
     - output
     - max clock to output
     - 278.4
     - 291.9
     - -13.5
   * - LLR
     - output
     - min clock to output
     - 223.5
     - 212.4
     - +11.1
   * - APB
     - input
     - setup
     - 330.9
     - 330.9
     - +0.0
   * - APB
     - input
     - hold
     - 47.8
     - 47.8
     - +0.0
   * - APB
     - output
     - max clock to output
     - 175.4
     - 184.0
     - -8.6
   * - APB
     - output
     - min clock to output
     - 135.8
     - 129.1
     - +6.7
   * - clk
     - clock
     - min clock tree path
     - 149.8
     - 142.3
     - +7.5
   * - clk
     - clock
     - max clock tree path
     - 201.1
     - 211.1
     - -10.1
   * - pclk
     - clock
     - min clock tree path
     - 57.0
     - 54.2
     - +2.9
   * - pclk
     - clock
     - max clock tree path
     - 64.7
     - 67.9
     - -3.2
