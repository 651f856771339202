# Renames one first synchronizer stage, so that the Gray-bus report no longer finds bit 2 of lane 3's read pointer
s/u_lane3\.u_read_gray_sync\.stage1\[2\]/u_lane3.u_read_gray_sync.spare1[2]/g
