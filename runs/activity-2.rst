activity-2: each bank gate's clock against its banks' loads at the workload
==========================================================================

The bank gates' check (``make gate-activity``, one of the project's checks after run signoff-7) ran the locked
workload (``+test=workload`` at 7.2727 ns) on the RTL with the bank gates, with the monitor of run record
activity-1, and counted for each of the 54 bank gates the edges of its input clock, the edges at which its output
clock rose (``edges``), the edges at which a bank behind it loaded (``loads``), and the edges at which the gate was
open with no bank loading (``idle``). The check fails where a gate's idle edges exceed a quarter of its input
clock's edges, except for the command FIFO's eight word gates, which open on ``wr_ready`` so that the ``cmd_valid``
port stays off their latches (specification, section Clock gates); their idle share is given all the same. The
banks are named from the routed netlist of run signoff-7; the five unit gates are left out.

Result: 54 bank gates, none but the exempt ones with idle edges above a quarter of its input clock's. Apart from
the NCO's three gates (0.082 of the edges: open while ``clear`` holds, as the specification says) and the command
FIFO's word gates (up to 0.78 for the word under the write pointer), no gate's output clock rose at more than 21
edges at which its banks took no new value; the monitor counts a rewrite with the same value as no load (run record
activity-1), so those edges include writes of an unchanged value. The same check on a copy of the configuration
block with the scratch register's gate held open (``make gate-activity-mutant``) failed on that gate, as it must:

.. code-block:: text

   u_cfg/u_scratch_gate                                               21163   21163       1   21162     1.0000  FAIL
   gate check: FAIL on u_cfg/u_scratch_gate held open, as it must

Each gate, as the check printed it (``scripts/bank_activity.py gates``, not edited):

.. code-block:: text

   gate                                                               input   edges   loads    idle idle share
   gen_channel[0].u_channel/u_monitor/gen_slot[0].u_slot_gate         21163     120     120       0     0.0000
   gen_channel[0].u_channel/u_monitor/gen_slot[1].u_slot_gate         21163     119     119       0     0.0000
   gen_channel[0].u_channel/u_monitor/u_event_end_gate                21163     239     239       0     0.0000
   gen_channel[0].u_channel/u_monitor/u_event_gate                    21163     239     239       0     0.0000
   gen_channel[0].u_channel/u_monitor/u_event_start_gate              21163     239     239       0     0.0000
   gen_channel[0].u_channel/u_nco/gen_correction[0].u_correction_gate   21163    1968     239    1729     0.0817
   gen_channel[0].u_channel/u_nco/gen_correction[1].u_correction_gate   21163    1968     239    1729     0.0817
   gen_channel[0].u_channel/u_nco/u_rate_gate                         21163    1729       1    1728     0.0817
   gen_channel[0].u_channel/u_predict/u_freq_gate                     21163       1       1       0     0.0000
   gen_channel[0].u_channel/u_predict/u_phase_gate                    21163       1       1       0     0.0000
   gen_channel[0].u_channel/u_predict/u_rate_gate                     21163       1       1       0     0.0000
   gen_channel[0].u_channel/u_predict/u_tag_early_gate                21163       1       1       0     0.0000
   u_acq/u_search/gen_entry[0].u_entry_gate                           21163       2       2       0     0.0000
   u_acq/u_search/gen_entry[1].u_entry_gate                           21163       4       3       1     0.0000
   u_acq/u_search/gen_entry[2].u_entry_gate                           21163       9       7       2     0.0001
   u_acq/u_search/gen_entry[3].u_entry_gate                           21163       9       6       3     0.0001
   u_acq/u_search/gen_entry[4].u_entry_gate                           21163      12       8       4     0.0002
   u_acq/u_search/gen_entry[5].u_entry_gate                           21163      16      11       5     0.0002
   u_acq/u_search/gen_entry[6].u_entry_gate                           21163      22      16       6     0.0003
   u_acq/u_search/gen_entry[7].u_entry_gate                           21163      29      22       7     0.0003
   u_acq/u_tag_captured_gate                                          21163       3       1       2     0.0001
   u_acq/u_tag_written_gate                                           21163       3       1       2     0.0001
   u_cfg/gen_cfg[0].u_cfg_count_gate                                  21163      13       4       9     0.0004
   u_cfg/gen_cfg[0].u_cfg_gain_gate                                   21163      13       3      10     0.0005
   u_cfg/gen_cfg[0].u_cfg_loop_gate                                   21163      13       3      10     0.0005
   u_cfg/gen_status_hold[0].u_status_hold_gate                        21163      21       2      19     0.0009
   u_cfg/u_acq_captured_gate                                          21163       3       1       2     0.0001
   u_cfg/u_acq_written_gate                                           21163       3       1       2     0.0001
   u_cfg/u_hold_gate                                                  21163      21       0      21     0.0010
   u_cfg/u_predict_freq_gate                                          21163      10       2       8     0.0004
   u_cfg/u_predict_phase_gate                                         21163      10       2       8     0.0004
   u_cfg/u_predict_rate_gate                                          21163      10       2       8     0.0004
   u_cfg/u_predict_tag_gate                                           21163      10       1       9     0.0004
   u_cfg/u_scratch_gate                                               21163       2       0       2     0.0001
   u_cmd_fifo/gen_word[0].u_store_gate                                 9615     187      43     144     0.0150
   u_cmd_fifo/gen_word[1].u_store_gate                                 9615      55      43      12     0.0012
   u_cmd_fifo/gen_word[2].u_store_gate                                 9615     988      42     946     0.0984
   u_cmd_fifo/gen_word[3].u_store_gate                                 9615    7534      42    7492     0.7792  above the limit, exempt
   u_cmd_fifo/gen_word[4].u_store_gate                                 9615      52      42      10     0.0010
   u_cmd_fifo/gen_word[5].u_store_gate                                 9615      52      42      10     0.0010
   u_cmd_fifo/gen_word[6].u_store_gate                                 9615      53      41      12     0.0012
   u_cmd_fifo/gen_word[7].u_store_gate                                 9615      53      42      11     0.0011
   u_rpt_fifo/gen_word[0].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[1].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[2].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[3].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[4].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[5].u_store_gate                                21163      63      60       3     0.0001
   u_rpt_fifo/gen_word[6].u_store_gate                                21163      63      59       4     0.0002
   u_rpt_fifo/gen_word[7].u_store_gate                                21163      62      59       3     0.0001
   u_rpt_tx/gen_loop_place[0].u_loop_amplitude_gate                   21163      59      59       0     0.0000
   u_rpt_tx/gen_loop_place[0].u_loop_error_gate                       21163      59      59       0     0.0000
   u_rpt_tx/gen_snr_place[0].u_snr_diff_gate                          21163       7       7       0     0.0000
   u_rpt_tx/gen_snr_place[0].u_snr_sum_gate                           21163       7       7       0     0.0000
   bank_activity: 54 bank gates, 0 with idle edges above 0.25 of their input clock's
