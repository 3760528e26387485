  // tones left out of a staged word

  // A tone left out of a word that received other tones of its symbol reads as zero. The resource lies on comb 8
  // from tone 22, so its tones fall on positions 6 and 14 of their words, and every other symbol closes with a
  // random tone at position 14 of word 18. A slot with one tone left out must report exactly as one with that
  // tone sent as zero, whatever the staged words held before.
  localparam int GAP_FIRST_TONE = 22;
  localparam bit [11:0] GAP_LAST_TONE = 12'(GAP_FIRST_TONE + 8 * (MINI_TONES - 1));
  localparam int GAP_ROUNDS = 3;

  typedef enum int {
    GAP_ZERO,
    GAP_LEFT_OUT,
    GAP_SENT
  } gap_kind_t;

  function automatic bit [45:0] gap_entry(bit [1:0] tag);
    return table_entry(tag, 4'd0, 2'd0, 2'd2, 12'(GAP_FIRST_TONE), 9'd24, 11'(MINI_ROOT), 4'd0);
  endfunction

  task automatic push_gap_slot(gap_kind_t kind, int gap_tone, int noise_seed);
    random_source noise;
    real phase;
    bit [31:0] sample;
    int index;
    noise = new(noise_seed);
    for (int i = 0; i < MINI_TONES; i++) begin
      phase = -3.14159265358979 * real'(MINI_ROOT) * real'(i) * real'(i + 1) / real'(MINI_PRIME);
      sample = {clamp16(6000.0 * $sin(phase) + real'(noise.below(2001) - 1000)),
                clamp16(6000.0 * $cos(phase) + real'(noise.below(2001) - 1000))};
      index = GAP_FIRST_TONE + 8 * i;
      if (index != gap_tone) u_tone.push(4'd0, 12'(index), {sample, sample});
      else if (kind == GAP_ZERO) u_tone.push(4'd0, 12'(index), '0);
      else if (kind == GAP_SENT) u_tone.push(4'd0, 12'(index), {sample, sample});
    end
    for (int s = 1; s < 14; s++) u_tone.push(4'(s), GAP_LAST_TONE, {32'(noise.next()), 32'(noise.next())});
  endtask

  task automatic gap_slot(gap_kind_t kind, int gap_tone, int noise_seed, output bit [32:0] words[$]);
    push_gap_slot(kind, gap_tone, noise_seed);
    take_report(words);
    wait_tones();
  endtask

  function automatic bit same_measurement(bit [32:0] words[$], bit [32:0] reference[$]);
    return words.size() == 3 && reference.size() == 3 && words[1][31:5] == reference[1][31:5] && words[2] == reference[2];
  endfunction

  // tones at position 14 of words 1 and 2, and at position 6 of word 1
  task automatic check_left_out_tones();
    bit [32:0] zero_record[$];
    bit [32:0] sent_record[$];
    bit [32:0] words[$];
    int gap_tones[3] = '{30, 46, 22};
    bit [31:0] ctrl;

    clear_table();
    for (int t = 0; t < 4; t++) write_entry(t, gap_entry(2'(t)));
    ctrl = ctrl_word(1'b0, 1'b0, 3'd0, GAP_LAST_TONE);
    write_word(CTRL_ADDRESS, ctrl);
    u_tone.last_tone = GAP_LAST_TONE;
    enable_engine(ctrl);
    skip_reports();
    for (int round = 0; round < GAP_ROUNDS; round++) begin
      foreach (gap_tones[g]) begin
        gap_slot(GAP_ZERO, gap_tones[g], 90 + round, zero_record);
        gap_slot(GAP_LEFT_OUT, gap_tones[g], 90 + round, words);
        gap_slot(GAP_SENT, gap_tones[g], 90 + round, sent_record);
        if (!same_measurement(words, zero_record))
          complain($sformatf("mismatch: tone %0d left out: report%s, with the tone sent as zero%s", gap_tones[g],
                             show_report(words), show_report(zero_record)));
        if (same_measurement(sent_record, zero_record))
          complain($sformatf("left-out tones: tone %0d does not change the record%s", gap_tones[g],
                             show_report(sent_record)));
      end
    end
    disable_engine(ctrl);
    u_tone.last_tone = MINI_LAST_TONE;
    write_word(CTRL_ADDRESS, CTRL_RESET);
  endtask
