# Register copies and replay arrays of the slice, before synthesis

# Each half's S3 error flags equal the decide stage's copies bit for bit, and
# the low byte of the decide payload equals the halves' S3 set. Once techmap
# has split them into one-bit flops, opt_merge folds such copies into one,
# which the sign-off's RTL read does not do, so its rtl check found no
# partner for 24 registers (run slice_s9). Every copy is kept.
foreach {module wire} {
    lamar_slice_half*   s3_bad
    lamar_slice_half*   s3_single_error
    lamar_slice_decide* s3_bad
    lamar_slice_decide* s3_single_error
    lamar_slice_decide* s3_payload
} {
    setattr -set keep 1 $module/w:$wire {%ci1:+$dff[Q]} $module/t:\$dff %i
}

# The replay queue's dependency and blocker arrays go one word a slot.
# Left to synth, opt_mem_widen packs four slots into one word, and the flops
# of slot 4 come out as dep[1][0..7], the name that the RTL read gives to
# slot 1.
memory_collect lamar_slice_replay*
memory_map lamar_slice_replay*/t:\$mem_v2 lamar_slice_replay*/dep lamar_slice_replay*/blocker %u %i
