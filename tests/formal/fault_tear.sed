# a high word read takes a fresh snapshot of the live counter instead of using the recorded one
s/^  assign record_hit = high_word && .*;$/  assign record_hit = 1'b0;/
