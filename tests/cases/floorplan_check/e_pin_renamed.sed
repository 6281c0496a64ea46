# The frame_sync pin renamed frame_sync_n, its net left as it is
s/^\( *\)- frame_sync + NET frame_sync + /\1- frame_sync_n + NET frame_sync + /
