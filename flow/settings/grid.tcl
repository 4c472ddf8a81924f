# Power grid settings, widths and pitches in um
#
# Straps repeat as VDD and VSS pairs at their pitch. The M9 pitch keeps at
# least one strap of each net under every 20 um bump pad, whatever the pad's
# place on the 50 um grid.

set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 21.6
set m7_offset 2.7
set m8_width 1.6
set m8_pitch 10.8
set m8_offset 2.7
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 2.7

# Via cut pitches that the kit's deck needs above M6, wider than the
# generator's own: V6 and V7 at 0.078 um, V8 at 0.114 um.
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
