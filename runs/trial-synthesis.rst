Trial synthesis and the tap count
=================================

We counted cells at the first synthesis of the whole RTL with the project's own synthesis (``make flow-synth``: Yosys with read_slang, clock gating to sg13g2_slgcp_1, ABC with the area script against the slow corner). Cells are counted without the ABC buffers (sg13g2_buf_*), which the flow removes before placement.

The first count was 55,291 cells, 5,531 of them flops, at 32 taps. That is far above the planned 32,000. Most of the logic is multipliers that do not depend on the tap count: two complex lanes each in the filter and in the update, the derotation, the error rotated back, the two LLR products and the two error squares.

The RTL then shared what runs once a symbol:

.. list-table::
   :header-rows: 1

   * - change
     - cells before
     - cells after
   * - complex multiplier sums both products of each half in its first stage
     - 55,291
     - 52,881
   * - one multiplier derotates y and, three steps later, rotates e back
     - 52,881
     - 47,965
   * - LLR products and error squares share two multipliers
     - 47,965
     - 46,586
   * - first-stage sums taken back out of the complex multiplier, because the filter lanes placed at -2.27 ns with them against -0.92 ns without
     - 46,199
     - 48,523
   * - further timing fixes in the phase tracker (commit 57f0a24)
     - 48,523
     - 48,668

At commit 57f0a24 we then synthesized both ends of the range that the architecture allows. The tap count moves the size by 1.4%, through the tap bank's flops:

.. code-block:: text

   TAPS 24:   99311 cells   4936 sg13g2_dfrbpq_1   30 sg13g2_slgcp_1   8 RM_IHPSG13_1P_256x48_c2_bm_bist
   TAPS 32:  100901 cells   5224 sg13g2_dfrbpq_1   30 sg13g2_slgcp_1   8 RM_IHPSG13_1P_256x48_c2_bm_bist

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells without buffers
     - flops
   * - 24
     - 48,009
     - 4,936
   * - 32
     - 48,668
     - 5,224

We set TAPS to 24, the allowed value nearest the planned count. Both loops fit at N = 12 (L + M = 12), and the model's quality checks pass at 24 with the same margins as at 32. The block stays about 50% over the planned cell count at every allowed tap count, and that miss is open.

Not checked here: the count as placed, which adds repair buffers and ties and removes the ABC buffers (see the placement record).
