# Die plan that the partition's pins and the top's floorplan share

# channel between the partitions of a row
set partition_channel 30.0

# gap between the bank rows' inner banks on the die's vertical centre line,
# kept for the skirt links that cross the spine
set crossing_gap 40.0

# sample banks, side by side in each row
set bank_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_spacing 4.0
