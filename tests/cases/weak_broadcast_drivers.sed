# every buffer of the top from BUFx6f up is cut to BUFx2, so the slews behind
# the spine's long nets and the broadcast go over the kit's limit and over the
# partitions' input slews
s/ BUF\(x6f\|x8\|x10\|x12\|x12f\|x16f\|x24\)_ASAP7_75t_\([LR]\|SL\) / BUFx2_ASAP7_75t_\2 /
