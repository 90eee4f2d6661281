# SARANGI-CGRA

SARANGI-CGRA is the channel-estimation and equalizer engine of an LTE/NR modem
receiver. It is a linear array of four identical lane partitions (`lane_part`)
under a top level (`sarangi_top`), in ASAP7 at 1.0 GHz at the slow corner. Each
partition has two complex MAC lanes with 16-entry register files and four
256x64 stream banks; the top holds the context sequencer, two shared
reciprocal/rsqrt units, the 128-bit ingress and egress streams and a 32-bit
AHB-Lite register port on its own fabric clock. 19 SRAMs in all.

The design is not signed off. See the status below.
