# Seeds of the DRC runs on the release 1.3 layout, beside the whole sign-off run
