added _200001_ NOR2x1_ASAP7_75t_L
added _200002_ AO21x1_ASAP7_75t_L
removed _100993_ OA332x1_ASAP7_75t_L
resized _100994_ INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L
moved _100995_ 216
