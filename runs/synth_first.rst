First full synthesis and the number of Horner cells
===================================================

Run: synthesis of the complete RTL at commit 33d1896, slow corner (1.08 V, 125 C), 8.70 ns, duplicated
registers kept, HORNER_CELLS = 8. Netlist ``build/synth/mineola_dec.v``.

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2, with macros)
   * - u_keyeq
     - 10,559
     - 4,077
     - 262,747
   * - u_eval
     - 11,295
     - 1,730
     - 176,008
   * - u_syn
     - 7,390
     - 1,329
     - 120,617
   * - u_out
     - 1,347
     - 361
     - 26,174
   * - u_bist
     - 829
     - 70
     - 11,411
   * - u_reg_if
     - 756
     - 217
     - 15,718
   * - u_ct_in
     - 637
     - 178
     - 12,501
   * - u_bank_arb
     - 389
     - 121
     - 8,135
   * - u_key_loader
     - 313
     - 89
     - 6,194
   * - SRAM wrappers (7)
     - 503
     - 352
     - 725,493
   * - u_ctrl, u_rst_sync, top level
     - 417
     - 41
     - 4,770
   * - Total
     - 34,435
     - 8,565
     - 1,369,768

Standard cells take 662,600 um2 and the seven macros 707,150 um2.

The evaluation array costs about 1,400 cells per Horner cell. The count closest to 32,000 cells would be 6
cells (about 31,600), but the decapsulation rate follows the evaluation time:

.. list-table::
   :header-rows: 1

   * - HORNER_CELLS
     - Evaluation cycles
     - Decapsulations per second
     - Cells (estimate)
   * - 6
     - 19,220
     - about 5,980
     - 31,600
   * - 7
     - 16,481
     - about 6,970
     - 33,000
   * - 8
     - 14,402
     - about 7,980
     - 34,435

Fewer than 8 cells misses the required 7,600 decapsulations per second, so HORNER_CELLS stays at 8, which is
34,435 cells, 8% above the planned 32,000. The rates follow from the interval of evaluation time plus 12
cycles at 8.70 ns.

Worst path in synthesis: ct_tvalid to the 64 data-register enables of the ciphertext input, slack -0.42 ns,
because the stream's valid fans out through an inverter chain. The same shape on key_tvalid had 0.06 ns left.
Both inputs are to be registered at the boundary before any logic.
