/assign enable = /s/!rst_n | //
