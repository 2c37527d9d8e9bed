Sizing: FFT_POINTS from the first synthesis
===========================================

The full RTL at commit 4c4b222 was synthesized twice with the project's
ORFS settings (flow/config.mk, mapped against the slow corner), once with
the top's ``FFT_POINTS`` at 256 and once at 128. Cells were counted by
unit on the synthesized database, with buffers and tie cells apart.

================ ========= =========
Unit             N = 256   N = 128
================ ========= =========
esp_fft          31,717    29,322
esp_mixer        7,186     7,186
esp_accum        6,985     6,985
esp_readout      3,570     3,570
esp_slicer       2,582     2,465
esp_power        2,294     2,292
esp_refgen       1,813     1,813
esp_parser       1,518     1,492
top and reset    587       587
buffers and ties 3,368     3,285
total            61,620    58,974
================ ========= =========

Decision
--------

The requirements set N to bring the placed cells nearest 34,000. Both
counts are well above it, and N = 128 is nearer, so the top's default is
now 128. The FFT shrinks by only 2,400 cells, because its three twiddle
multipliers (about 15,000 cells at either length) and the mixer (7,200)
do not scale with N. N = 512 was not synthesized, since it can only add
cells.

The bench cases were regenerated for N = 128 (tests/gen_cases.py), and all
seven runs pass; the workload run measures one echo every 136 cycles.

Not done
--------

The counts are from synthesis only. The placed count, with the scan
flip-flops, the clock tree and the hold buffers, comes with the first
placement at N = 128. A synthesis mapped for area was not tried; it would
lower both counts but not change which length is nearer.
