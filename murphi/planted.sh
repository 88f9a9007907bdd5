#!/bin/sh
build=$1
cc_flags="-O2 -mcx16"
failed=0

plant() {
  model=$1
  name=$2
  edit=$3
  deadlock=$4
  mutant=$build/planted_$name
  sed -e "$edit" "$build/$model.m" > "$mutant.m"

  # an edit that no longer matches the model would plant nothing
  if cmp -s "$build/$model.m" "$mutant.m"; then
    echo "planted_$name: edit did not apply"
    failed=1
    return
  fi
  rumur --deadlock-detection "$deadlock" --output "$mutant.c" "$mutant.m" &&
    cc $cc_flags -o "$mutant" "$mutant.c" -lpthread &&
    ./check.sh fail "$mutant" "$mutant.log" || failed=1
}

# link: plain compare instead of serial-number arithmetic
plant link_replay serial \
  's/^  distance := (wire(head) + SEQ_MOD - expected_seq) % SEQ_MOD;/  distance := (wire(head) >= expected_seq ? wire(head) - expected_seq : SEQ_HALF);/' off

# link: no replay-wait timer
plant link_replay timer 's/^  replay_wait & !replay_req & !core_reset$/  false/' off

# link: pause asserted one packet late
plant link_replay pause \
  's/^  HIGH_WATER: BUFFER_SLOTS - CHANNEL_SLOTS - REACTION + 1;/  HIGH_WATER: BUFFER_SLOTS - CHANNEL_SLOTS - REACTION + 2;/' off

# cache: fill written without the generation check
plant cache_miss generation 's/^    if cache.misses\[fill\].generation = cache.generation then/    if true then/' stuttering

# cache: placements let in before the library writes have drained
plant cache_miss drain \
  's/^  elsif cache.library_state = LibraryDrain & cache.writes_left = 0 then/  elsif cache.library_state = LibraryDrain then/' stuttering

# cache: victim chosen without looking at pins
plant cache_miss pin 's/^      if !victim_found & !pinned(cache, set, w) then/      if !victim_found then/' stuttering

# cache: merge into a miss register of the old library
plant cache_miss merge 's/^         & cache.misses\[m\].generation = cache.generation then/         then/' stuttering

# cache: library load while a fill of the library before is pending
plant cache_miss older 's/ & !old_fill_pending(cache) then/ then/' stuttering

# cache: merge in the cycle of the fill without the stall
plant cache_miss fill 's/^      if filled & merge_reg = fill then/      if false then/' stuttering

exit $failed
