_100001_ INVx1_ASAP7_75t_R
_100002_ AO21x1_ASAP7_75t_R
_100003_ FAx1_ASAP7_75t_L
