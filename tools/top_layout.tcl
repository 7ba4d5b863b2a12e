# laypnr settings kept in the top's database

# Turn off the repairs' buffering against crosstalk on nets into and over the
# partitions. No sign-off limit asks for it, and at global routing it added
# 3,725 buffers that crowded the spine.
set_signoff_parts -noise_cures 0
